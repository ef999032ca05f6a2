// Output staging buffer, beat side data, m_axis port registers, open-packet record, close beat and completions.
module dcmp_assembler_output (
    input  wire         clk_core,
    input  wire         core_rst,
    input  wire         core_port_rst,
    input  wire         lite_rst,
    input  wire         scan_en,
    input  wire         flush_all,

    // beat to stage
    input  wire         beat_valid,
    input  wire [255:0] beat_data,
    input  wire         beat_poison,
    input  wire         beat_last,
    input  wire [5:0]   beat_keep,
    input  wire [7:0]   beat_tag,
    input  wire         beat_done,
    input  wire [1:0]   beat_status,
    input  wire         beat_replayed,
    output wire         beat_taken,

    // completions
    output wire         done_valid,
    output wire [7:0]   done_tag,
    output wire [1:0]   done_status,
    output wire         done_replayed,
    input  wire         done_ready,

    // m_axis
    output wire [255:0] m_axis_tdata,
    output wire [31:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    output wire [8:0]   m_axis_tuser,
    input  wire         m_axis_tready
);

    // BEAT SIDE DATA
    // Poisoned beats are never written to the staging buffer, and their data is zero at the port.
    reg  [63:0]  side_last;
    reg  [63:0]  side_poison;
    reg  [6:0]   write_pointer;
    reg  [6:0]   read_pointer;
    reg  [7:0]   extent_tag [0:7];
    reg  [5:0]   extent_keep [0:7];
    reg  [7:0]   extent_done;
    reg  [1:0]   extent_status [0:7];
    reg          extent_replayed [0:7];
    reg  [3:0]   extent_write;
    reg  [3:0]   extent_read;
    reg          extent_open;
    reg          close_wanted;
    reg          write_turn;

    wire         side_empty = (write_pointer == read_pointer);
    wire         side_full = (write_pointer == {~read_pointer[6], read_pointer[5:0]});
    wire         extent_full = (extent_write == {~extent_read[3], extent_read[2:0]});
    wire         can_stage = !side_full && (extent_open || !extent_full) && !close_wanted;

    // PORT REGISTERS
    reg          out_valid;
    reg  [255:0] out_data;
    reg          out_poison;
    reg          out_last;
    reg  [31:0]  out_mask;
    reg  [7:0]   out_tag;
    reg          out_done;
    reg  [1:0]   out_status;
    reg          out_replayed;
    reg          skid_valid;
    reg  [255:0] skid_data;
    reg          skid_poison;
    reg          skid_last;
    reg  [31:0]  skid_mask;
    reg  [7:0]   skid_tag;
    reg          skid_done;
    reg  [1:0]   skid_status;
    reg          skid_replayed;
    reg          fetch_valid;
    reg          fetch_poison;
    reg          fetch_last;
    reg  [31:0]  fetch_mask;
    reg  [7:0]   fetch_tag;
    reg          fetch_done;
    reg  [1:0]   fetch_status;
    reg          fetch_replayed;

    // COMPLETION QUEUE
    reg  [7:0]   done_entry_tag [0:3];
    reg  [1:0]   done_entry_status [0:3];
    reg          done_entry_replayed [0:3];
    reg  [1:0]   done_write;
    reg  [1:0]   done_read;
    reg  [2:0]   done_count;
    reg  [2:0]   done_reserved;

    // OPEN PACKET RECORD
    reg          open_packet;
    reg  [7:0]   open_tag;

    // FRONT BEAT
    wire [5:0]   front_slot = read_pointer[5:0];
    wire         front_poison = side_poison[front_slot];
    wire         front_last = side_last[front_slot];
    wire [2:0]   front_extent = extent_read[2:0];
    wire [1:0]   held = {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, fetch_valid};
    wire [5:0]   front_keep = extent_keep[front_extent];
    reg  [31:0]  front_mask;
    integer      lane;
    always @* begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            front_mask[lane] = !front_last || ({1'b0, lane[4:0]} < front_keep);
        end
    end

    // A beat that completes its extent leaves staging only with a queue entry reserved
    wire         front_done = front_last && extent_done[front_extent];
    wire         done_room = (done_reserved != 3'd4);
    wire         front_wanted = !side_empty && (held < 2'd2) && (!front_done || done_room);

    // STAGING PORT
    wire         write_wanted = beat_valid && !beat_poison && can_stage;
    wire         read_wanted = front_wanted && !front_poison;
    wire         write_granted = write_wanted && (!read_wanted || write_turn);
    wire         read_granted = read_wanted && !write_granted;
    wire         front_issue = front_wanted && (front_poison || read_granted);
    wire [255:0] read_data;

    assign beat_taken = beat_valid && can_stage && (beat_poison || write_granted);

    dcmp_ram_64x256 u_staging (
        .clk          (clk_core),
        .chip_enable  (write_granted || read_granted),
        .write_enable (write_granted),
        .address      (write_granted ? write_pointer[5:0] : read_pointer[5:0]),
        .write_data   (beat_data),
        .read_data    (read_data)
    );

    always @(posedge clk_core) begin
        if (core_rst) begin
            write_turn <= 1'b0;
        end else if (write_wanted && read_wanted) begin
            write_turn <= !write_granted;
        end
    end

    // SIDE FIFO WRITE
    always @(posedge clk_core) begin
        if (core_rst) begin
            write_pointer <= 7'd0;
            extent_write <= 4'd0;
            extent_open <= 1'b0;
        end else if (drained && close_wanted) begin
            extent_write <= extent_read;
            extent_open <= 1'b0;
        end else if (flush_all) begin
            extent_open <= 1'b0;
        end else if (beat_taken) begin
            write_pointer <= write_pointer + 7'd1;
            if (beat_last) begin
                extent_write <= extent_write + 4'd1;
                extent_open <= 1'b0;
            end else begin
                extent_open <= 1'b1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (beat_taken) begin
            side_last[write_pointer[5:0]] <= beat_last;
            side_poison[write_pointer[5:0]] <= beat_poison;
            extent_tag[extent_write[2:0]] <= beat_tag;
            extent_keep[extent_write[2:0]] <= beat_keep;
            extent_status[extent_write[2:0]] <= beat_status;
            extent_replayed[extent_write[2:0]] <= beat_replayed;
        end
    end

    // A lite reset drops the completions of staged beats
    always @(posedge clk_core) begin
        if (core_rst || flush_all) begin
            extent_done <= 8'd0;
        end else if (beat_taken) begin
            extent_done[extent_write[2:0]] <= beat_done;
        end
    end

    // FETCH STAGE
    always @(posedge clk_core) begin
        if (core_rst) begin
            read_pointer <= 7'd0;
            extent_read <= 4'd0;
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= front_issue;
            if (front_issue) begin
                read_pointer <= read_pointer + 7'd1;
                if (front_last) begin
                    extent_read <= extent_read + 4'd1;
                end
            end
        end
    end

    always @(posedge clk_core) begin
        if (front_issue) begin
            fetch_poison <= front_poison;
            fetch_last <= front_last;
            fetch_mask <= front_mask;
            fetch_tag <= extent_tag[front_extent];
            fetch_status <= extent_status[front_extent];
            fetch_replayed <= extent_replayed[front_extent];
        end
    end

    always @(posedge clk_core) begin
        if (core_rst || flush_all) begin
            fetch_done <= 1'b0;
        end else begin
            fetch_done <= front_issue && front_done;
        end
    end

    wire [255:0] fetch_data = fetch_poison ? 256'd0 : read_data;

    // CLOSE BEAT
    wire drained = side_empty && !fetch_valid && !out_valid && !skid_valid;
    wire send_close = close_wanted && drained && open_packet;

    always @(posedge clk_core) begin
        if (core_rst || flush_all) begin
            close_wanted <= 1'b1;
        end else if (drained) begin
            close_wanted <= 1'b0;
        end
    end

    // OUTPUT AND SKID REGISTERS
    wire out_free = !out_valid || m_axis_tready;
    wire out_from_skid = out_free && skid_valid;
    wire out_from_fetch = out_free && !skid_valid && fetch_valid;
    wire skid_from_fetch = fetch_valid && !out_from_fetch;

    always @(posedge clk_core) begin
        if (core_port_rst) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= skid_valid || fetch_valid || send_close;
        end
    end

    always @(posedge clk_core) begin
        if (core_rst) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_from_fetch || (skid_valid && !out_from_skid);
        end
    end

    wire skid_clock;
    dcmp_clock_gate u_skid_gate (
        .clk         (clk_core),
        .enable      (skid_from_fetch || core_rst),
        .test_enable (scan_en),
        .gated_clk   (skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_data <= fetch_data;
        skid_poison <= fetch_poison;
        skid_last <= fetch_last;
        skid_mask <= fetch_mask;
        skid_tag <= fetch_tag;
        skid_status <= fetch_status;
        skid_replayed <= fetch_replayed;
    end

    always @(posedge clk_core) begin
        if (core_rst || flush_all) begin
            skid_done <= 1'b0;
        end else if (skid_from_fetch) begin
            skid_done <= fetch_done;
        end else if (out_from_skid) begin
            skid_done <= 1'b0;
        end
    end

    wire out_load = out_from_skid || out_from_fetch || (out_free && send_close);
    wire out_clock;
    dcmp_clock_gate u_out_gate (
        .clk         (clk_core),
        .enable      (out_load || core_rst),
        .test_enable (scan_en),
        .gated_clk   (out_clock)
    );

    always @(posedge out_clock) begin
        if (out_from_skid) begin
            out_data <= skid_data;
            out_poison <= skid_poison;
            out_last <= skid_last;
            out_mask <= skid_mask;
            out_tag <= skid_tag;
            out_status <= skid_status;
            out_replayed <= skid_replayed;
        end else if (out_from_fetch) begin
            out_data <= fetch_data;
            out_poison <= fetch_poison;
            out_last <= fetch_last;
            out_mask <= fetch_mask;
            out_tag <= fetch_tag;
            out_status <= fetch_status;
            out_replayed <= fetch_replayed;
        end else begin
            out_data <= 256'd0;
            out_poison <= 1'b1;
            out_last <= 1'b1;
            out_mask <= 32'hffffffff;
            out_tag <= open_tag;
        end
    end

    always @(posedge clk_core) begin
        if (core_rst || flush_all) begin
            out_done <= 1'b0;
        end else if (out_free) begin
            out_done <= out_from_skid ? skid_done : (out_from_fetch && fetch_done);
        end
    end

    // POWER-UP RESET
    // Both domains held in reset together for eight core cycles are taken for a power-up, which
    // resets the receiver too, so the open packet is forgotten. A shorter overlap keeps it for its
    // close beat. The history needs no reset, as eight cycles of reset fill it.
    reg  [7:0]   both_reset_history;
    wire         power_up_reset = &both_reset_history;

    always @(posedge clk_core) begin
        both_reset_history <= {both_reset_history[6:0], core_rst && lite_rst};
    end

    always @(posedge clk_core) begin
        if (power_up_reset) begin
            open_packet <= 1'b0;
            open_tag <= 8'd0;
        end else if (out_valid && m_axis_tready) begin
            open_packet <= !out_last;
            open_tag <= out_tag;
        end
    end

    // COMPLETIONS AT THE PORT
    // done_ready comes only in core cycles that end on a lite edge, so a
    // completion may wait a cycle. In steady flow staging issues one beat every
    // other cycle, as fast as done_ready drains, but after an m_axis stall the
    // fetch, skid and out registers release last beats back to back. A
    // completing beat reserves its entry as it leaves staging; four entries
    // hold the waiting completion and those in flight, three do not.
    wire done_push = out_valid && m_axis_tready && out_done && !flush_all;
    wire done_pop = done_valid && done_ready;
    wire [2:0] done_count_next = done_count + {2'd0, done_push} - {2'd0, done_pop};

    // These entries are part of the completion queue, so only a lite reset
    // clears them. Completions of last beats taken up to edge k+1 of a core
    // reset drain at the lite edges after the leaf reset; the core reset drops
    // only the reservations of beats in flight.
    always @(posedge clk_core) begin
        if (lite_rst) begin
            done_write <= 2'd0;
            done_read <= 2'd0;
            done_count <= 3'd0;
            done_reserved <= 3'd0;
        end else begin
            if (done_push) begin
                done_write <= done_write + 2'd1;
            end
            if (done_pop) begin
                done_read <= done_read + 2'd1;
            end
            done_count <= done_count_next;
            if (core_rst) begin
                done_reserved <= done_count_next;
            end else begin
                done_reserved <= done_reserved + {2'd0, front_issue && front_done} - {2'd0, done_pop};
            end
        end
    end

    always @(posedge clk_core) begin
        if (done_push) begin
            done_entry_tag[done_write] <= out_tag;
            done_entry_status[done_write] <= out_status;
            done_entry_replayed[done_write] <= out_replayed;
        end
    end

    assign done_valid = (done_count != 3'd0);
    assign done_tag = done_entry_tag[done_read];
    assign done_status = done_entry_status[done_read];
    assign done_replayed = done_entry_replayed[done_read];

    // PORT
    assign m_axis_tdata = out_data;
    assign m_axis_tkeep = out_mask;
    assign m_axis_tlast = out_last;
    assign m_axis_tvalid = out_valid;
    assign m_axis_tuser = {out_poison, out_tag};

endmodule
