// Two-entry skid register behind the s_axis port with a registered ready.
module dcmp_literal_skid (
  input clk_core,
  input core_rst,
  input core_port_rst,
  input scan_en,
  input [255:0] s_axis_tdata,
  input [31:0] s_axis_tkeep,
  input s_axis_tlast,
  input [8:0] s_axis_tuser,
  input s_axis_tvalid,
  output reg s_axis_tready,
  input pop,
  output head_valid,
  output [255:0] head_data,
  output [31:0] head_keep,
  output head_last,
  output [8:0] head_user
);

  // OCCUPANCY
  reg [1:0] count;
  reg write_slot;
  reg read_slot;
  wire push = s_axis_tvalid & s_axis_tready;
  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  always @(posedge clk_core) begin
    if (core_rst) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count_next;
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
    end
  end

  // Ready falls with the first reset stage and rises only after the last one.
  always @(posedge clk_core) begin
    if (core_port_rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= count_next != 2'd2;
    end
  end

  // BEAT SLOTS
  wire [297:0] beat_in = {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  wire slot0_clock;
  wire slot1_clock;
  reg [297:0] slot0;
  reg [297:0] slot1;

  dcmp_clock_gate u_slot0_gate (
    .clk(clk_core),
    .enable((push & ~write_slot) | core_rst),
    .test_enable(scan_en),
    .gated_clk(slot0_clock)
  );

  dcmp_clock_gate u_slot1_gate (
    .clk(clk_core),
    .enable((push & write_slot) | core_rst),
    .test_enable(scan_en),
    .gated_clk(slot1_clock)
  );

  always @(posedge slot0_clock) begin
    slot0 <= beat_in;
  end

  always @(posedge slot1_clock) begin
    slot1 <= beat_in;
  end

  // HEAD
  wire [297:0] head = read_slot ? slot1 : slot0;
  assign head_valid = count != 2'd0;
  assign head_data = head[255:0];
  assign head_keep = head[287:256];
  assign head_last = head[288];
  assign head_user = head[297:289];

endmodule
