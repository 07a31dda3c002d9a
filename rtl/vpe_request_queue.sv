module vpe_request_queue
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic write_even,
  input  logic write_odd,
  input  logic push,
  input  logic [31:0] correction_a,
  input  logic [31:0] correction_b,
  input  logic matrix,
  input  logic [6:0] tone,
  input  logic [7:0] probe,

  input  logic pop,
  output logic nonempty,
  output logic [UPD_W-1:0] beat_zero,
  output logic [UPD_W-1:0] beat_one
);

  logic [31:0] entry_u0 [2];
  logic [31:0] entry_u1 [2];
  logic [31:0] entry_u2 [2];
  logic [31:0] entry_u3 [2];
  logic [7:0] entry_probe [2];
  logic entry_matrix [2];
  logic [6:0] entry_tone [2];

  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;

  // lines 0 and 2 arrive one cycle ahead of lines 1 and 3
  always_ff @(posedge clk)
    if (write_even) begin
      entry_u0[write_pointer] <= correction_a;
      entry_u2[write_pointer] <= correction_b;
    end

  always_ff @(posedge clk)
    if (write_odd) begin
      entry_u1[write_pointer] <= correction_a;
      entry_u3[write_pointer] <= correction_b;
      entry_probe[write_pointer] <= probe;
      entry_matrix[write_pointer] <= matrix;
      entry_tone[write_pointer] <= tone;
    end

  always_ff @(posedge clk)
    if (!rst_n || clear) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      case ({push, pop})
        2'b10: count <= count + 2'd1;
        2'b01: count <= count - 2'd1;
        default: ;
      endcase
    end

  assign nonempty = count != 2'd0;
  assign beat_zero = {entry_u1[read_pointer], entry_u0[read_pointer], entry_probe[read_pointer]};
  assign beat_one = {entry_u3[read_pointer], entry_u2[read_pointer], entry_matrix[read_pointer], entry_tone[read_pointer]};

endmodule
