// Input stream boundary, input FIFO and the aligned literal stream for the copier.
module dcmp_literal (
  input clk_core,
  input core_rst,
  input core_port_rst,
  input scan_en,
  input flush,
  input in_restart,
  input [255:0] s_axis_tdata,
  input [31:0] s_axis_tkeep,
  input s_axis_tlast,
  input [8:0] s_axis_tuser,
  input s_axis_tvalid,
  output s_axis_tready,
  output in_head_valid,
  output in_head_first,
  output [7:0] in_head_tag,
  output in_head_replay,
  output in_head_last,
  output in_space,
  input in_pop,
  input in_keep,
  input in_extent_start,
  input [23:0] in_ext_clen,
  input [23:0] in_ext_dlen,
  output reg pb_valid,
  output reg [255:0] pb_data,
  output reg [31:0] pb_keep,
  output reg pb_last,
  output reg pb_first,
  output reg [6:0] pb_index,
  output reg [23:0] pb_clen,
  output reg [23:0] pb_dlen,
  input pb_ready,
  input lr_valid,
  input [11:0] lr_pos,
  input [10:0] lr_len,
  output lr_ready,
  input [11:0] ps_hold_pos,
  input ps_lit_issued,
  output reg [5:0] lit_avail,
  output [255:0] lit_data,
  output [31:0] lit_parity,
  input [5:0] lit_take
);

  // INPUT BOUNDARY
  wire [255:0] head_data;
  wire [31:0] head_keep;
  wire head_last;
  wire [8:0] head_user;

  dcmp_literal_skid u_skid (
    .clk_core(clk_core),
    .core_rst(core_rst),
    .core_port_rst(core_port_rst),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .pop(in_pop),
    .head_valid(in_head_valid),
    .head_data(head_data),
    .head_keep(head_keep),
    .head_last(head_last),
    .head_user(head_user)
  );

  assign in_head_tag = head_user[7:0];
  assign in_head_replay = head_user[8];
  assign in_head_last = head_last;

  // PACKET START TRACKING
  reg packet_start;

  always @(posedge clk_core) begin
    if (core_rst | flush | in_restart) begin
      packet_start <= 1'b1;
    end else if (in_pop) begin
      packet_start <= head_last;
    end
  end

  assign in_head_first = packet_start;

  // FIFO POINTERS
  // Beat indices carry a wrap bit above the six address bits.
  reg [6:0] write_pointer;
  reg [6:0] written_pointer;
  reg [6:0] free_pointer;
  reg write_pending;
  reg read_priority;
  wire read_request;
  wire keep_beat = in_pop & in_keep;
  wire [6:0] fifo_used = write_pointer - free_pointer;
  wire fifo_full = fifo_used[6];

  // PORT ARBITER
  // A write waits at most one cycle: a read that lost to a write wins the next conflict.
  // While that read holds the port, in_space is low so the waiting beat is not overwritten.
  wire write_grant = write_pending & ~(read_priority & read_request);
  wire read_grant = read_request & ~write_grant;

  assign in_space = ~fifo_full & pb_ready & ~(write_pending & read_priority);

  always @(posedge clk_core) begin
    if (core_rst | flush) begin
      pb_valid <= 1'b0;
      write_pointer <= 7'd0;
      written_pointer <= 7'd0;
      write_pending <= 1'b0;
      read_priority <= 1'b0;
    end else begin
      pb_valid <= keep_beat;
      write_pointer <= write_pointer + {6'd0, keep_beat};
      written_pointer <= written_pointer + {6'd0, write_grant};
      write_pending <= keep_beat | (write_pending & ~write_grant);
      read_priority <= write_grant & read_request;
    end
  end

  // PARSER BEAT
  // pb_data also holds the beat until its FIFO write.
  wire beat_clock;

  dcmp_clock_gate u_beat_gate (
    .clk(clk_core),
    .enable(keep_beat | core_rst),
    .test_enable(scan_en),
    .gated_clk(beat_clock)
  );

  always @(posedge beat_clock) begin
    pb_data <= head_data;
    pb_keep <= head_keep;
    pb_clen <= in_ext_clen;
    pb_dlen <= in_ext_dlen;
  end

  always @(posedge clk_core) begin
    if (core_rst) begin
      pb_last <= 1'b0;
      pb_first <= 1'b0;
      pb_index <= 7'd0;
    end else if (keep_beat) begin
      pb_last <= head_last;
      pb_first <= in_extent_start;
      pb_index <= write_pointer;
    end
  end

  // INPUT FIFO
  wire [6:0] fetch_beat;
  wire [255:0] fifo_read_data;
  wire fifo_enable = write_grant | read_grant;
  wire [5:0] fifo_address = write_grant ? written_pointer[5:0] : fetch_beat[5:0];
  reg read_valid;

  dcmp_ram_64x256 u_input_fifo (
    .clk(clk_core),
    .chip_enable(fifo_enable),
    .write_enable(write_grant),
    .address(fifo_address),
    .write_data(pb_data),
    .read_data(fifo_read_data)
  );

  always @(posedge clk_core) begin
    if (core_rst | flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_grant;
    end
  end

  // LITERAL RUN QUEUE
  reg [11:0] run_pos [0:3];
  reg [10:0] run_len [0:3];
  reg run_shares [0:3];
  reg [2:0] run_write_pointer;
  reg [2:0] run_load_pointer;
  reg previous_valid;
  reg [6:0] previous_last_beat;
  wire [2:0] runs_unloaded = run_write_pointer - run_load_pointer;
  wire run_load;
  reg run_active;
  wire load_available = run_load_pointer != run_write_pointer;

  // BEAT FETCH QUEUE
  // Only runs that need a beat of their own enter it. A run that lies inside the previous run's
  // last beat costs the fetch no cycle, so the fetch gets ahead of the copier's one run per cycle
  // and a lost FIFO port cycle does not stall the copier.
  reg [6:0] fetch_first [0:3];
  reg [6:0] fetch_last_beat [0:3];
  reg [2:0] fetch_write_pointer;
  reg [2:0] fetch_read_pointer;
  wire [2:0] fetches_waiting = fetch_write_pointer - fetch_read_pointer;
  wire fetch_advance;

  assign lr_ready = ~runs_unloaded[2] & ~fetches_waiting[2];

  wire lr_fire = lr_valid & lr_ready;
  wire [11:0] lr_end = lr_pos + {1'b0, lr_len} - 12'd1;
  wire [6:0] lr_start_beat = lr_pos[11:5];
  wire [6:0] lr_last_beat = lr_end[11:5];

  // Previous run's last beat already freed
  // Its beat index can recur after 128 beats, for example behind a long match extension.
  // It is tested only once every run is consumed, because runs offered ahead of the input would alias.
  wire [6:0] previous_distance = free_pointer - previous_last_beat;
  wire runs_consumed = ~run_active & ~load_available;
  wire previous_passed = previous_valid & runs_consumed & (previous_distance != 7'd0) & (previous_distance <= 7'd64);
  wire lr_shares = previous_valid & ~previous_passed & (lr_start_beat == previous_last_beat);

  wire lr_fetches = lr_fire & ~(lr_shares & (lr_last_beat == lr_start_beat));

  always @(posedge clk_core) begin
    if (lr_fire) begin
      run_pos[run_write_pointer[1:0]] <= lr_pos;
      run_len[run_write_pointer[1:0]] <= lr_len;
      run_shares[run_write_pointer[1:0]] <= lr_shares;
    end
  end

  // The slot is written on every run and kept only by one that fetches, so the skip test
  // drives the pointer alone and not the enables of the slot registers.
  always @(posedge clk_core) begin
    if (lr_fire) begin
      fetch_first[fetch_write_pointer[1:0]] <= lr_start_beat + {6'd0, lr_shares};
      fetch_last_beat[fetch_write_pointer[1:0]] <= lr_last_beat;
    end
  end

  always @(posedge clk_core) begin
    if (core_rst | flush) begin
      run_write_pointer <= 3'd0;
      run_load_pointer <= 3'd0;
      fetch_write_pointer <= 3'd0;
      fetch_read_pointer <= 3'd0;
      previous_valid <= 1'b0;
      previous_last_beat <= 7'd0;
    end else begin
      run_write_pointer <= run_write_pointer + {2'd0, lr_fire};
      run_load_pointer <= run_load_pointer + {2'd0, run_load};
      fetch_write_pointer <= fetch_write_pointer + {2'd0, lr_fetches};
      fetch_read_pointer <= fetch_read_pointer + {2'd0, fetch_advance};
      if (lr_fire) begin
        previous_valid <= 1'b1;
        previous_last_beat <= lr_last_beat;
      end else if (previous_passed) begin
        previous_valid <= 1'b0;
      end
    end
  end

  // BEAT FETCH
  // Beats are read in order, each once, skipping beats between runs.
  reg fetch_started;
  reg [6:0] fetch_next;
  wire [1:0] fetch_slot = fetch_read_pointer[1:0];
  wire fetch_valid = fetch_read_pointer != fetch_write_pointer;
  wire fetch_last = fetch_beat == fetch_last_beat[fetch_slot];
  wire [6:0] unwritten_distance = written_pointer - fetch_beat;
  wire beat_written = (unwritten_distance != 7'd0) & (unwritten_distance <= 7'd64);
  reg [2:0] window_claimed;
  wire window_space = window_claimed != 3'd4;

  assign fetch_beat = fetch_started ? fetch_next : fetch_first[fetch_slot];
  assign read_request = fetch_valid & beat_written & window_space;
  assign fetch_advance = read_grant & fetch_last;

  always @(posedge clk_core) begin
    if (core_rst | flush) begin
      fetch_started <= 1'b0;
      fetch_next <= 7'd0;
    end else if (read_grant) begin
      fetch_started <= ~fetch_last;
      fetch_next <= fetch_beat + 7'd1;
    end
  end

  // LITERAL OUTPUT STATE
  // held_beat marks a window head that still holds the last beat of a finished run.
  // retire_pending asks for one more window pop before the loaded run is visible.
  reg [11:0] run_position;
  reg [10:0] run_remaining;
  reg held_beat;
  reg retire_pending;
  wire [1:0] load_slot = run_load_pointer[1:0];
  wire [11:0] load_pos = run_pos[load_slot];
  wire [10:0] load_len = run_len[load_slot];
  wire load_shares = run_shares[load_slot];

  // TAKE
  wire take_any = lit_take != 6'd0;
  wire [5:0] take_sum = {1'b0, run_position[4:0]} + lit_take;
  wire take_crosses = take_sum[5];
  wire take_over = take_sum[5] & (take_sum[4:0] != 5'd0);
  wire [11:0] take_position = run_position + {6'd0, lit_take};
  wire run_done = run_active & take_any & (run_remaining == {5'd0, lit_take});

  assign run_load = load_available & (~run_active | run_done);

  // WINDOW POP
  wire done_pop = take_over | (run_load & ~load_shares);
  wire active_pop = run_done ? done_pop : take_crosses;
  wire idle_pop = run_load ? (held_beat & ~load_shares) : (held_beat & previous_passed);
  wire window_pop = retire_pending | (run_active ? active_pop : idle_pop);
  wire retire_next = run_done & take_over & run_load & ~load_shares;
  wire load_pop = run_done ? done_pop : (held_beat & ~load_shares);

  dcmp_literal_window u_window (
    .clk_core(clk_core),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .flush(flush),
    .arrive(read_valid),
    .read_data(fifo_read_data),
    .pop(window_pop),
    .offset(run_position[4:0]),
    .lit_data(lit_data),
    .lit_parity(lit_parity)
  );

  // AVAILABLE BYTES, CURRENT RUN
  // Beats in and arriving at the window are counted in a register of their own, and
  // window_bytes holds the bytes visible from the current position, so that the
  // arithmetic behind lit_take stays short.
  // It goes below zero while a loaded run waits for its first beat.
  reg [8:0] window_bytes;
  wire [2:0] claimed_next = window_claimed - {2'd0, window_pop} + {2'd0, read_grant};
  wire [2:0] visible_next = claimed_next - {2'd0, retire_next};
  wire load_offset_nonzero = load_pos[4:0] != 5'd0;
  wire [4:0] load_offset_negated = 5'd0 - load_pos[4:0];
  wire [3:0] load_beats_borrowed = {1'b0, visible_next} - {3'd0, load_offset_nonzero};
  wire [8:0] load_window_bytes = {load_beats_borrowed, load_offset_negated};
  wire [8:0] bytes_after = window_bytes - {3'd0, lit_take};
  wire [8:0] bytes_arriving = bytes_after + {3'd0, read_grant, 5'd0};

  always @(posedge clk_core) begin
    if (core_rst | flush) begin
      window_claimed <= 3'd0;
      window_bytes <= 9'd0;
    end else begin
      window_claimed <= claimed_next;
      window_bytes <= run_load ? load_window_bytes : bytes_arriving;
    end
  end

  // The smaller of run and window is chosen before lit_take arrives.
  wire remaining_large = run_remaining[10:8] != 3'd0;
  wire remaining_first = ~remaining_large & ~window_bytes[8] & (run_remaining[7:0] < window_bytes[7:0]);
  wire [8:0] visible = remaining_first ? {1'b0, run_remaining[7:0]} : window_bytes;
  wire [8:0] visible_after = visible - {3'd0, lit_take};
  wire [5:0] avail_continue = visible_after[8] ? 6'd0 : (visible_after[7:5] != 3'd0) ? 6'd32 : {1'b0, visible_after[4:0]};

  // AVAILABLE BYTES, LOADED RUN
  wire [2:0] load_keep_borrowed = window_claimed - {2'd0, load_offset_nonzero};
  wire [2:0] load_pop_borrowed = load_keep_borrowed - 3'd1;
  wire [7:0] bytes_load_keep = (window_claimed == 3'd0) ? 8'd0 : {load_keep_borrowed, load_offset_negated};
  wire [7:0] bytes_load_pop = (window_claimed <= 3'd1) ? 8'd0 : {load_pop_borrowed, load_offset_negated};
  wire [5:0] len_capped = (load_len[10:5] != 6'd0) ? 6'd32 : {1'b0, load_len[4:0]};
  wire [5:0] keep_capped = (bytes_load_keep[7:5] != 3'd0) ? 6'd32 : {1'b0, bytes_load_keep[4:0]};
  wire [5:0] pop_capped = (bytes_load_pop[7:5] != 3'd0) ? 6'd32 : {1'b0, bytes_load_pop[4:0]};
  wire [5:0] avail_load_keep = (keep_capped < len_capped) ? keep_capped : len_capped;
  wire [5:0] avail_load_pop = (pop_capped < len_capped) ? pop_capped : len_capped;
  wire [5:0] avail_load = load_pop ? avail_load_pop : avail_load_keep;

  always @(posedge clk_core) begin
    if (core_rst | flush) begin
      lit_avail <= 6'd0;
    end else if (run_active & ~run_done) begin
      lit_avail <= avail_continue;
    end else if (run_load & ~retire_next) begin
      lit_avail <= avail_load;
    end else begin
      lit_avail <= 6'd0;
    end
  end

  // RUN PROGRESS
  always @(posedge clk_core) begin
    if (core_rst | flush) begin
      run_active <= 1'b0;
      run_position <= 12'd0;
      run_remaining <= 11'd0;
      held_beat <= 1'b0;
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= retire_next;
      if (run_load) begin
        run_active <= 1'b1;
        run_position <= load_pos;
        run_remaining <= load_len;
        held_beat <= 1'b0;
      end else if (run_done) begin
        run_active <= 1'b0;
        run_position <= take_position;
        held_beat <= 1'b1;
      end else if (take_any) begin
        run_position <= take_position;
        run_remaining <= run_remaining - {5'd0, lit_take};
      end else if (idle_pop) begin
        held_beat <= 1'b0;
      end
    end
  end

  // FIFO RELEASE
  // While literal entries are outstanding, beats are freed only below the consumed position.
  // Otherwise the parser hold alone limits release, so a long match extension keeps draining.
  reg [9:0] literal_entries;
  reg [6:0] consumed_beat;
  reg [6:0] free_limit;
  wire busy = run_active | load_available | (literal_entries != 10'd0);
  wire busy_or_arriving = busy | lr_fire | ps_lit_issued;
  wire [6:0] hold_distance = ps_hold_pos[11:5] - free_pointer;
  wire [6:0] consumed_distance = consumed_beat - free_pointer;
  wire [6:0] written_distance = written_pointer - free_pointer;
  wire consumed_first = busy_or_arriving & (consumed_distance < hold_distance);
  wire [6:0] release_distance = consumed_first ? consumed_distance : hold_distance;
  wire [6:0] release_beat = consumed_first ? consumed_beat : ps_hold_pos[11:5];
  wire [6:0] limit_beat = (release_distance > written_distance) ? written_pointer : release_beat;
  wire [6:0] free_step = free_limit - free_pointer;
  wire free_advance = (free_step != 7'd0) & (free_step <= 7'd64);

  always @(posedge clk_core) begin
    if (core_rst | flush) begin
      literal_entries <= 10'd0;
      consumed_beat <= 7'd0;
      free_limit <= 7'd0;
      free_pointer <= 7'd0;
    end else begin
      literal_entries <= literal_entries + {9'd0, ps_lit_issued} - {9'd0, run_done};
      if (take_any) begin
        consumed_beat <= take_position[11:5];
      end else if (~busy_or_arriving) begin
        consumed_beat <= ps_hold_pos[11:5];
      end
      free_limit <= limit_beat;
      if (free_advance) begin
        free_pointer <= free_limit;
      end
    end
  end

endmodule
