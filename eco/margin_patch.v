// Logic that the ECO adds to the routed base netlist, as new next-state functions of its registers.
module margin_patch (
    // existing registers' outputs
    input  wire        psel_registered,
    input  wire        penable_registered,
    input  wire        pwrite_registered,
    input  wire [9:0]  paddr_registered,
    input  wire [7:0]  pwdata_registered,
    input  wire        wait_config,
    input  wire        wait_core,
    input  wire        finished,
    input  wire        config_toggle,
    input  wire        config_ack_sync,
    input  wire        rst_n_pclk,
    input  wire        presetn_retimed,
    input  wire        send_pending,
    input  wire        reload_sync,
    input  wire        reload_answered,
    input  wire [31:0] prdata,
    input  wire [12:0] c10_error_i,
    input  wire [12:0] c10_error_q,
    input  wire        head_frame_start,

    // the base netlist's next states of the registers that change
    input  wire        c11_update_base,
    input  wire        send_pending_base,
    input  wire        wait_config_base,
    input  wire        pready_base,
    input  wire        finished_base,
    input  wire [31:0] prdata_base,

    // new registers' outputs
    input  wire [7:0]  margin,
    input  wire [7:0]  cfg_margin,
    input  wire [7:0]  margin_frame,

    // next states
    output wire        c11_update_next,
    output wire        send_pending_next,
    output wire        wait_config_next,
    output wire        pready_next,
    output wire        finished_next,
    output wire [31:0] prdata_next,
    output wire [7:0]  margin_next,
    output wire [7:0]  cfg_margin_next,
    output wire [7:0]  margin_frame_next
);

    // send_pending resets to 1, so the base netlist keeps it inverted in a flop that resets to 0. Its ports here
    // carry that stored value.
    wire send_pending_value = ~send_pending;

    // APB DECODE OF MARGIN
    // In the base netlist 0x008 is unmapped: it loads prdata with 0 and never waits, which the terms below correct
    wire hit_margin   = paddr_registered == 10'h002;
    wire start        = psel_registered & ~wait_config & ~wait_core & (~finished | ~penable_registered);
    wire config_busy  = config_toggle ^ config_ack_sync;
    wire send         = rst_n_pclk & ~config_busy & (send_pending_value | (reload_sync & ~reload_answered));
    wire config_hold  = config_busy | send;
    wire margin_write = hit_margin & pwrite_registered & ~config_hold & (start | wait_config);
    wire margin_wait  = hit_margin & start & pwrite_registered & config_hold;
    wire margin_read  = hit_margin & start & ~(pwrite_registered & config_hold);

    assign send_pending_next = send_pending_base & ~margin_write;
    assign wait_config_next  = wait_config_base | margin_wait;
    assign pready_next       = pready_base & ~margin_wait;
    assign finished_next     = finished_base & ~margin_wait;
    assign prdata_next       = margin_wait ? prdata : (prdata_base | {24'd0, margin & {8{margin_read}}});
    assign margin_next       = ~presetn_retimed ? 8'd0 : margin_write ? pwdata_registered : margin;

    // CONFIGURATION CAPTURE AND FRAME COPY
    assign cfg_margin_next   = margin;
    assign margin_frame_next = head_frame_start ? cfg_margin : margin_frame;

    // MARGIN CHECK
    wire signed [12:0] threshold = {5'd0, margin_frame};
    wire beyond_i = ($signed(c10_error_i) > threshold) | ($signed(c10_error_i) < -threshold);
    wire beyond_q = ($signed(c10_error_q) > threshold) | ($signed(c10_error_q) < -threshold);
    wire freeze   = (margin_frame != 8'd0) & (beyond_i | beyond_q);

    assign c11_update_next = c11_update_base & ~freeze;

endmodule
