module vpe_regport (
  input  logic clk,
  input  logic rst_n,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic xreq,
  output logic xwrite,
  output logic [15:0] xaddr,
  output logic [31:0] xwdata,
  output logic xcut,
  input  logic xack,
  input  logic xidle,
  input  logic xup,
  input  logic [31:0] xrdata
);

  typedef enum logic [1:0] {
    IDLE,
    CROSS,
    RELEASE
  } state_t;

  state_t state;
  logic core_ready;
  logic ack_sync;
  logic idle_sync;
  logic [1:0] idle_count;
  logic core_free;
  logic local_access;
  logic [31:0] local_rdata;
  logic armed;

  // crossing synchronizers
  vpe_sync u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xup),
    .q     (core_ready)
  );

  vpe_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xack),
    .q     (ack_sync)
  );

  vpe_sync u_idle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xidle),
    .q     (idle_sync)
  );

  // core side quiet
  // The count restarts with this domain's reset, so an acknowledge left over from an access cut short by
  // that reset is never taken for a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!idle_sync) begin
      idle_count <= '0;
    end else if (idle_count != 2'd2) begin
      idle_count <= idle_count + 2'd1;
    end
  end

  assign core_free = core_ready & (idle_count == 2'd2) & ~ack_sync;

  // local status
  assign local_access = reg_addr[15];
  assign local_rdata = (reg_addr == 16'h8000 && !reg_write) ? {31'd0, ~core_ready} : 32'd0;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      xreq <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && local_access) begin
            reg_ack <= 1'b1;
            state <= RELEASE;
          end else if (reg_req && core_free) begin
            xreq <= 1'b1;
            state <= CROSS;
          end
        end
        CROSS: begin
          if (ack_sync) begin
            xreq <= 1'b0;
            reg_ack <= 1'b1;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // core reset marks
  // An access to the core side is armed at the first edge that sees the core up while it waits, and a
  // core reset that the synchronized xup shows after that marks it. The mark stays until the access ends,
  // so the core side can act on it also after a reset that the request met on its way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      xcut <= 1'b0;
    end else if (!reg_req && state != CROSS) begin
      armed <= 1'b0;
      xcut <= 1'b0;
    end else if (state != RELEASE && !local_access) begin
      if (core_ready) begin
        armed <= 1'b1;
      end else if (armed) begin
        xcut <= 1'b1;
      end
    end
  end

  // crossing request fields
  always_ff @(posedge clk) begin
    if (state == IDLE && reg_req && !local_access && core_free) begin
      xwrite <= reg_write;
      xaddr <= reg_addr;
      xwdata <= reg_wdata;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (state == IDLE && reg_req && local_access) begin
      reg_rdata <= local_rdata;
    end else if (state == CROSS && ack_sync) begin
      reg_rdata <= xrdata;
    end
  end

  // read data check
  // The core side holds xrdata from its acknowledge until this side has taken it, so the word is the same
  // at the two edges that synchronize the acknowledge and at the edge that takes it. These registers have
  // no load outside the assertion, so synthesis removes them.
  logic [31:0] rdata_seen [2];

  always_ff @(posedge clk) begin
    rdata_seen[0] <= xrdata;
    rdata_seen[1] <= rdata_seen[0];
  end

  always_ff @(posedge clk) begin
    if (rst_n && state == CROSS && ack_sync) begin
      assert (xrdata == rdata_seen[0] && xrdata == rdata_seen[1]);
    end
  end

endmodule
