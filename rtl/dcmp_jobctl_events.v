// Core events held over two core cycles for the lite edge, and the core phase toggle.
module dcmp_jobctl_events (
    input  wire       clk_core,
    input  wire       core_rst,
    input  wire       lite_rst,

    // CORE EVENTS
    input  wire       in_pop,
    input  wire       in_keep,
    input  wire       err_event,
    input  wire [4:0] err_class,

    // LITE VIEW
    output reg        drop_recent,
    output reg        drop_older,
    output reg        error_older,
    output reg  [4:0] error_older_class,
    output reg        core_phase
);

    // err_event is already a register, so the lite edge reads it as the recent
    // event and error_older as the one a core cycle before.
    always @(posedge clk_core) begin
        if (core_rst) begin
            drop_recent <= 1'b0;
            drop_older <= 1'b0;
            error_older <= 1'b0;
            error_older_class <= 5'd0;
        end
        else begin
            drop_recent <= in_pop & ~in_keep;
            drop_older <= drop_recent;
            error_older <= err_event;
            error_older_class <= err_class;
        end
    end

    // The phase toggle runs through a core reset, while the lite side still
    // takes completions, and stops only when both domains are in reset.
    always @(posedge clk_core) begin
        if (core_rst & lite_rst) begin
            core_phase <= 1'b0;
        end
        else begin
            core_phase <= ~core_phase;
        end
    end

endmodule
