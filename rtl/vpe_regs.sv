module vpe_regs
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic xreq,
  input  logic xwrite,
  input  logic [15:0] xaddr,
  input  logic [31:0] xwdata,
  input  logic xcut,
  output logic xack,
  output logic xidle,
  output logic xup,
  output logic [31:0] xrdata,

  output logic track_enable,
  output logic [15:0] step,
  output logic report_matrix,
  output logic [7:0] report_probe,
  input  logic report_pending,
  input  logic [LANES-1:0] lane_upd_done,
  input  logic [LANES-1:0] lane_upd_drop,

  output logic bus_request,
  input  logic bus_grant,
  output logic [LANES-1:0] cfg_valid,
  output logic [LANES-1:0] cfg_valid_next,
  output logic [1:0] cfg_op,
  output logic [7:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [LANES-1:0] cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic [LANES-1:0] cfg_ready,
  output logic cfg_idle,

  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [17:0] bist_result
);

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_STEP = 16'h0003;
  localparam logic [15:0] ADDR_REPORT_SETUP = 16'h0004;
  localparam logic [15:0] ADDR_UPDATE_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0006;
  localparam logic [15:0] ADDR_BIST_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0009;
  localparam logic [15:0] ADDR_COEF_SELECT = 16'h0010;
  localparam logic [15:0] ADDR_COEF_COMMAND = 16'h0011;
  localparam logic [11:0] ADDR_COEF_DATA = 12'h002;
  localparam logic [31:0] ID_VALUE = 32'h5650_4531;

  typedef enum logic [2:0] {
    IDLE,
    COEF_WAIT,
    BUS_WAIT,
    LANE_WAIT,
    ACK
  } state_t;

  state_t state;
  logic request;
  logic coef_data_access;
  logic coef_command_access;
  logic coef_access;
  logic [1:0] command_operation;
  logic [1:0] word_operation;
  logic [1:0] coef_operation;
  logic [31:0] read_value;
  logic [8:0] coef_tone;
  logic coef_matrix;
  logic [31:0] update_count;
  logic [31:0] drop_count;
  logic [2:0] done_sum;
  logic [2:0] drop_sum;
  logic [2:0] done_pulses;
  logic [2:0] drop_pulses;
  logic [4:0] status;
  logic held;
  logic answered;
  logic cut;
  logic [5:0] up_count;

  // request synchronizer
  vpe_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xreq),
    .q     (request)
  );

  vpe_sync u_cut_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xcut),
    .q     (cut)
  );

  // core up
  // A reset pulse between two edges holds rst_n low for four edges only, which the register side could
  // miss. xup therefore stays low for 64 more cycles, so that the register side sees every core reset,
  // and so that a request that the register side raised before it saw xup fall, within four of its
  // cycles of the reset, arrives here while xup is still low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_count <= '0;
      xup <= 1'b0;
    end else begin
      if (!xup) begin
        up_count <= up_count + 6'd1;
      end
      if (up_count == 6'd63) begin
        xup <= 1'b1;
      end
    end
  end

  // interrupted access
  // A request still high after a core reset belongs to an access that the reset cut short. The two flags
  // have no reset, so that they outlive it, and clear when the request falls. Such an access is
  // acknowledged with no effect once it had been acknowledged before, since the register side may be
  // taking its read data, and when it is a coefficient access, since COEF_SELECT has lost the host's
  // selection. Other accesses are served again. A request that crosses while the reset acts can reach
  // this side only after it. The register side raises a new request only once it has seen xup high, so a
  // coefficient request that arrives while xup is low was raised before that side saw the reset, and it
  // is acknowledged with no effect as well; that needs no mark, so a register reset that clears the
  // register side cannot let it act. The register side also marks every access that a core reset has met
  // (xcut), within about four register cycles of the reset, long before the identity write ends, so a
  // coefficient access checks the mark up to the bus request.
  always_ff @(posedge clk) begin
    if (!request) begin
      held <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (!rst_n) begin
        held <= 1'b1;
      end
      if (xack) begin
        answered <= 1'b1;
      end
    end
  end

  // address decode
  // A command write with neither bit set has no lane operation and is acknowledged at once.
  assign coef_data_access = xaddr[15:4] == ADDR_COEF_DATA;
  assign coef_command_access = xaddr == ADDR_COEF_COMMAND && xwrite && xwdata[1:0] != 2'b00;
  assign coef_access = coef_data_access | coef_command_access;

  assign command_operation = xwdata[0] ? CFG_LOAD : CFG_COMMIT;
  assign word_operation = xwrite ? CFG_WRITE_WORD : CFG_READ_WORD;
  assign coef_operation = coef_command_access ? command_operation : word_operation;

  // read values
  assign status = {report_pending, |bist_result, bist_done, bist_busy, ~&cfg_ready};

  always_comb begin
    case (xaddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, track_enable};
      ADDR_STATUS: read_value = {27'd0, status};
      ADDR_STEP: read_value = {16'd0, step};
      ADDR_REPORT_SETUP: read_value = {16'd0, report_probe, 7'd0, report_matrix};
      ADDR_UPDATE_COUNT: read_value = update_count;
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_BIST_RESULT: read_value = {14'd0, bist_result};
      ADDR_COEF_SELECT: read_value = {19'd0, coef_matrix, 3'd0, coef_tone};
      default: read_value = 32'd0;
    endcase
  end

  // A coefficient operation can raise cfg_valid at the next edge only while it waits for the bus.
  assign cfg_valid_next = (state == BUS_WAIT) ? LANES'(1) << coef_tone[1:0] : '0;

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      xack <= 1'b0;
      xidle <= 1'b1;
      bus_request <= 1'b0;
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (request) begin
            xidle <= 1'b0;
            if (coef_access && xup && !held && !cut) begin
              state <= COEF_WAIT;
            end else begin
              xack <= 1'b1;
              state <= ACK;
            end
          end
        end
        COEF_WAIT: begin
          if (cut) begin
            xack <= 1'b1;
            state <= ACK;
          end else if (!bist_busy && &cfg_ready) begin
            bus_request <= 1'b1;
            state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (bus_grant) begin
            cfg_valid <= LANES'(1) << coef_tone[1:0];
            state <= LANE_WAIT;
          end
        end
        LANE_WAIT: begin
          if (|cfg_ack) begin
            bus_request <= 1'b0;
            xack <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!request) begin
            xack <= 1'b0;
            xidle <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cfg_idle = ~bus_request;

  // lane operation fields
  always_ff @(posedge clk) begin
    if (state == COEF_WAIT) begin
      cfg_op <= coef_operation;
      cfg_wdata <= xwdata;
      if (coef_data_access) begin
        cfg_addr <= {4'd0, xaddr[3:0]};
      end else begin
        cfg_addr <= {coef_matrix, coef_tone[8:2]};
      end
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (state == IDLE && request && !answered && (!coef_access || !xup || held || cut)) begin
      xrdata <= (xwrite || coef_access) ? 32'd0 : read_value;
    end else if (state == COEF_WAIT && cut) begin
      xrdata <= 32'd0;
    end else if (state == LANE_WAIT && |cfg_ack) begin
      xrdata <= xwrite ? 32'd0 : cfg_rdata;
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
      step <= '0;
      report_matrix <= 1'b0;
      report_probe <= '0;
      coef_tone <= '0;
      coef_matrix <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (state == IDLE && request && xwrite && !answered) begin
        case (xaddr)
          ADDR_CONTROL: track_enable <= xwdata[0];
          ADDR_STEP: step <= xwdata[15:0];
          ADDR_REPORT_SETUP: begin
            report_matrix <= xwdata[0];
            report_probe <= xwdata[15:8];
          end
          ADDR_BIST_CONTROL: bist_start <= xwdata[0];
          ADDR_COEF_SELECT: begin
            coef_tone <= xwdata[8:0];
            coef_matrix <= xwdata[12];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // update counters
  // The pulses are counted a cycle late to keep the 32-bit adders apart from the lane outputs.
  always_comb begin
    done_sum = '0;
    drop_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      done_sum = done_sum + 3'(lane_upd_done[k]);
      drop_sum = drop_sum + 3'(lane_upd_drop[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pulses <= '0;
      drop_pulses <= '0;
      update_count <= '0;
      drop_count <= '0;
    end else begin
      done_pulses <= done_sum;
      drop_pulses <= drop_sum;
      if (done_pulses != '0) begin
        update_count <= update_count + 32'(done_pulses);
      end
      if (drop_pulses != '0) begin
        drop_count <= drop_count + 32'(drop_pulses);
      end
    end
  end

endmodule
