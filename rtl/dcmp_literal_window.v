// Queue of registered input FIFO read beats and the 64 to 32 byte literal aligner.
module dcmp_literal_window (
  input clk_core,
  input core_rst,
  input scan_en,
  input flush,
  input arrive,
  input [255:0] read_data,
  input pop,
  input [4:0] offset,
  output [255:0] lit_data,
  output [31:0] lit_parity
);

  // PARITY AT THE FIFO READ
  // Each lane is {parity, byte}, so parity follows its byte through the aligner.
  wire [287:0] arriving;

  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : gen_arriving
      assign arriving[9*lane+7:9*lane] = read_data[8*lane+7:8*lane];
      assign arriving[9*lane+8] = ^read_data[8*lane+7:8*lane];
    end
  endgenerate

  // QUEUE CONTROL
  reg [2:0] count;
  wire [2:0] kept = count - {2'd0, pop};
  wire shift0 = pop & (count > 3'd1);
  wire shift1 = pop & (count > 3'd2);
  wire shift2 = pop & (count > 3'd3);
  wire load0 = arrive & (kept == 3'd0);
  wire load1 = arrive & (kept == 3'd1);
  wire load2 = arrive & (kept == 3'd2);
  wire load3 = arrive & (kept == 3'd3);

  always @(posedge clk_core) begin
    if (core_rst | flush) begin
      count <= 3'd0;
    end else begin
      count <= kept + {2'd0, arrive};
    end
  end

  // BEAT REGISTERS
  wire entry0_clock;
  wire entry1_clock;
  wire entry2_clock;
  wire entry3_clock;
  reg [287:0] entry0;
  reg [287:0] entry1;
  reg [287:0] entry2;
  reg [287:0] entry3;

  dcmp_clock_gate u_entry0_gate (
    .clk(clk_core),
    .enable(shift0 | load0 | core_rst),
    .test_enable(scan_en),
    .gated_clk(entry0_clock)
  );

  dcmp_clock_gate u_entry1_gate (
    .clk(clk_core),
    .enable(shift1 | load1 | core_rst),
    .test_enable(scan_en),
    .gated_clk(entry1_clock)
  );

  dcmp_clock_gate u_entry2_gate (
    .clk(clk_core),
    .enable(shift2 | load2 | core_rst),
    .test_enable(scan_en),
    .gated_clk(entry2_clock)
  );

  dcmp_clock_gate u_entry3_gate (
    .clk(clk_core),
    .enable(load3 | core_rst),
    .test_enable(scan_en),
    .gated_clk(entry3_clock)
  );

  always @(posedge entry0_clock) begin
    entry0 <= shift0 ? entry1 : arriving;
  end

  always @(posedge entry1_clock) begin
    entry1 <= shift1 ? entry2 : arriving;
  end

  always @(posedge entry2_clock) begin
    entry2 <= shift2 ? entry3 : arriving;
  end

  always @(posedge entry3_clock) begin
    entry3 <= arriving;
  end

  // ALIGNER
  // The offset stays below 32, so lane 63 of the window is never selected.
  wire [575:0] window = {entry1, entry0};
  wire [422:0] shift_by16 = offset[4] ? window[566:144] : window[422:0];
  wire [350:0] shift_by8 = offset[3] ? shift_by16[422:72] : shift_by16[350:0];
  wire [314:0] shift_by4 = offset[2] ? shift_by8[350:36] : shift_by8[314:0];
  wire [296:0] shift_by2 = offset[1] ? shift_by4[314:18] : shift_by4[296:0];
  wire [287:0] aligned = offset[0] ? shift_by2[296:9] : shift_by2[287:0];

  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : gen_literal
      assign lit_data[8*lane+7:8*lane] = aligned[9*lane+7:9*lane];
      assign lit_parity[lane] = aligned[9*lane+8];
    end
  endgenerate

endmodule
