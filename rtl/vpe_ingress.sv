module vpe_ingress
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ds_in_valid,
  output logic ds_in_ready,
  input  logic ds_in_first,
  input  logic [95:0] ds_in_data,
  input  logic us_in_valid,
  output logic us_in_ready,
  input  logic us_in_first,
  input  logic [95:0] us_in_data,

  input  logic enable,
  input  logic credit_ok,
  output logic accept,

  output logic [LANES-1:0] vec_valid,
  output logic vec_dir,
  output logic vec_first,
  output logic [6:0] vec_tone,
  output logic [95:0] vec_data,
  output logic [LANES-1:0] lane_work,
  output logic [LANES-1:0] lane_work_next,
  output logic idle
);

  localparam int BUFFER_DEPTH = 2;
  localparam logic [8:0] LAST_TONE = 9'd511;
  localparam logic [1:0] LANE_SPACING = 2'd3;

  logic ds_ready;
  logic us_ready;

  // pin registers
  logic ds_pin_valid;
  logic ds_pin_offer;
  logic ds_pin_first;
  logic [95:0] ds_pin_data;
  logic us_pin_valid;
  logic us_pin_offer;
  logic us_pin_first;
  logic [95:0] us_pin_data;

  always_ff @(posedge clk) begin
    ds_pin_valid <= ds_in_valid & ds_in_ready;
    ds_pin_offer <= ds_in_valid;
    us_pin_valid <= us_in_valid & us_in_ready;
    us_pin_offer <= us_in_valid;
  end

  // The pin data registers load only while their valid is high, which puts them behind a clock gate.
  // They are read only in the cycle after a transfer, so the value they hold otherwise is never used.
  always_ff @(posedge clk) begin
    if (ds_in_valid) begin
      ds_pin_first <= ds_in_first;
      ds_pin_data <= ds_in_data;
    end
    if (us_in_valid) begin
      us_pin_first <= us_in_first;
      us_pin_data <= us_in_data;
    end
  end

  // Ready falls with the reset itself, so that no transfer completes at the
  // edge that resets the logic behind the port.
  assign ds_in_ready = ds_ready & rst_n;
  assign us_in_ready = us_ready & rst_n;

  // vector in the pin register
  logic pin_valid;
  logic pin_dir;
  logic pin_first;
  logic [95:0] pin_data;

  assign pin_valid = ds_pin_valid | us_pin_valid;
  assign pin_dir = us_pin_valid;
  assign pin_first = pin_dir ? us_pin_first : ds_pin_first;
  assign pin_data = pin_dir ? us_pin_data : ds_pin_data;

  // tone count per direction
  logic [1:0] synced;
  logic [8:0] tone_count [2];
  logic pin_keep;
  logic [8:0] pin_tone;

  assign pin_keep = pin_valid & (pin_first | synced[pin_dir]);
  assign pin_tone = pin_first ? 9'd0 : tone_count[pin_dir];
  assign accept = pin_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 2'b00;
      tone_count[0] <= 9'd0;
      tone_count[1] <= 9'd0;
    end else if (pin_keep) begin
      synced[pin_dir] <= 1'b1;
      tone_count[pin_dir] <= pin_tone + 9'd1;
    end
  end

  // spacing buffer
  logic [BUFFER_DEPTH-1:0] slot_valid;
  logic slot_dir [BUFFER_DEPTH];
  logic slot_first [BUFFER_DEPTH];
  logic [8:0] slot_tone [BUFFER_DEPTH];
  logic [95:0] slot_data [BUFFER_DEPTH];
  logic read_slot;
  logic write_slot;
  logic buffer_empty;

  assign buffer_empty = slot_valid == '0;

  // candidate for the bus
  logic candidate_valid;
  logic candidate_dir;
  logic candidate_first;
  logic [8:0] candidate_tone;
  logic [95:0] candidate_data;
  logic [1:0] candidate_lane;
  logic [1:0] lane_hold [LANES];
  logic send;
  logic push;
  logic pop;

  assign candidate_valid = !buffer_empty | pin_keep;
  assign candidate_dir = buffer_empty ? pin_dir : slot_dir[read_slot];
  assign candidate_first = buffer_empty ? pin_first : slot_first[read_slot];
  assign candidate_tone = buffer_empty ? pin_tone : slot_tone[read_slot];
  assign candidate_data = buffer_empty ? pin_data : slot_data[read_slot];
  assign candidate_lane = candidate_tone[1:0];
  assign send = candidate_valid & (lane_hold[candidate_lane] == 2'd0);
  assign push = pin_keep & !(buffer_empty & send);
  assign pop = !buffer_empty & send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      if (push) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (pop) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  // A free slot takes the pin register whenever it holds a vector, pushed or not, so that the slot's
  // clock gate enable comes straight from registers. Only a push marks the slot valid.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      if (pin_valid && !slot_valid[slot] && write_slot == 1'(slot)) begin
        slot_dir[slot] <= pin_dir;
        slot_first[slot] <= pin_first;
        slot_tone[slot] <= pin_tone;
        slot_data[slot] <= pin_data;
      end
    end
  end

  // lane spacing
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        lane_hold[lane] <= 2'd0;
      end else if (send && candidate_lane == 2'(lane)) begin
        lane_hold[lane] <= LANE_SPACING;
      end else if (lane_hold[lane] != 2'd0) begin
        lane_hold[lane] <= lane_hold[lane] - 2'd1;
      end
    end
  end

  // broadcast bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= '0;
    end else begin
      vec_valid <= send ? LANES'(1) << candidate_lane : '0;
    end
  end

  // The bus register loads whenever a candidate may be waiting, sent or not, so that its clock gate
  // enable comes straight from registers. The lanes read it only with vec_valid.
  always_ff @(posedge clk) begin
    if (pin_valid || !buffer_empty) begin
      vec_dir <= candidate_dir;
      vec_first <= candidate_first;
      vec_tone <= candidate_tone[8:2];
      vec_data <= candidate_data;
    end
  end

  // direction choice
  logic serve;
  logic turn_done;
  logic served_kept;
  logic served_synced;
  logic other_synced;
  logic served_done;
  logic served_last;
  logic served_offer;
  logic served_ready;
  logic ds_waiting;
  logic us_waiting;
  logic other_waiting;
  logic other_offer;
  logic change;
  logic stall;
  logic handover;
  logic [1:0] served_next_lane;
  logic lane_zero_busy;
  logic guard;
  logic serve_next;
  logic room;
  logic ready_ok;

  assign served_kept = pin_keep & (pin_dir == serve);
  assign served_synced = synced[serve] | served_kept;
  assign other_synced = synced[!serve] | (pin_keep & (pin_dir != serve));
  assign served_done = served_kept ? pin_tone == LAST_TONE : turn_done;
  assign served_last = served_kept ? pin_tone == LAST_TONE - 9'd1 : synced[serve] & (tone_count[serve] == LAST_TONE);

  assign served_offer = serve ? us_pin_offer : ds_pin_offer;
  assign served_ready = serve ? us_ready : ds_ready;
  assign ds_waiting = ds_pin_offer & !ds_pin_valid;
  assign us_waiting = us_pin_offer & !us_pin_valid;
  assign other_waiting = serve ? ds_waiting : us_waiting;
  assign other_offer = serve ? ds_in_valid : us_in_valid;

  assign change = other_waiting & (served_done | !served_offer | !(served_synced | other_synced));
  assign serve_next = serve ^ change;

  // While the other input waits, the served ready is held low every other
  // cycle before the last tone, so that the last tone is seen before the
  // change and no vector of the next symbol slips in behind it. The other
  // input's valid is taken from its pin as well, since a vector that starts
  // to wait at the edge of the last tone makes the turn due too.
  assign stall = served_last & (other_waiting | other_offer) & served_ready & !change;

  // ready needs an empty buffer
  assign room = buffer_empty ? !push : (slot_valid != '1) & pop & !push;

  // When the old input may still transfer at the change, the new ready waits
  // a cycle, so that the new input's first vector is checked against the
  // old input's last one and never queues behind it for the same lane.
  assign handover = change & served_ready;

  // A first vector always goes to lane 0. When the next vector of the served
  // input is also for lane 0 and will find it held, ready is kept low. The
  // registered ready can still let one more vector for lane 0 in, so the
  // buffer can hold two vectors for lane 0.
  assign served_next_lane = served_kept ? pin_tone[1:0] + 2'd1 : tone_count[serve][1:0];
  assign lane_zero_busy = (send & (candidate_lane == 2'd0)) | (lane_hold[0] > 2'd1);
  assign guard = served_ready & served_synced & (served_next_lane == 2'd0) & lane_zero_busy;

  // ready registers
  assign ready_ok = enable & credit_ok & room & !stall & !handover & !guard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve <= 1'b0;
      turn_done <= 1'b0;
      ds_ready <= 1'b0;
      us_ready <= 1'b0;
    end else begin
      serve <= serve_next;
      turn_done <= served_done & !change;
      ds_ready <= ready_ok & !serve_next;
      us_ready <= ready_ok & serve_next;
    end
  end

  // lane clock gate requests
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_work[lane] = vec_valid[lane];
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        if (slot_valid[slot] && slot_tone[slot][1:0] == 2'(lane)) begin
          lane_work[lane] = 1'b1;
        end
      end
    end
  end

  // The next edge can move a vector from the pin register into the buffer or onto the broadcast bus.
  // Every lane is asked for, since the tone decode is too slow for the gates' falling-edge registers.
  assign lane_work_next = {LANES{pin_valid}};

  // drained
  assign idle = !ds_ready & !us_ready & !pin_valid & buffer_empty & (vec_valid == '0);

endmodule
