// Skid buffer and AXI4-Stream master of the decision stream.
module cmb_out (
    input  logic        clk,
    input  logic        clk_out,
    input  logic        rst_n,
    input  logic        step,
    input  logic        decision_valid,
    input  logic        decision_first,
    input  logic [15:0] decision_data,
    input  logic        m_axis_tready,
    output logic        m_axis_tvalid,
    output logic        m_axis_tuser,
    output logic [15:0] m_axis_tdata,
    output logic        room,
    output logic        out_clock_enable,
    output logic        symbol_event
);

    localparam int ENTRIES = 4;

    logic [16:0]        entry [ENTRIES];          // {tuser, tdata}, entry 0 drives the port
    logic [ENTRIES-1:0] occupied;                 // filled from entry 0 up
    logic [ENTRIES-1:0] remaining;
    logic [ENTRIES-1:0] occupied_next;
    logic               push;
    logic               pop;

    // HANDSHAKES

    assign push = step && decision_valid;
    assign pop = occupied[0] && m_axis_tready;
    assign out_clock_enable = occupied[0] || push;

    // SHIFT AND FILL

    // Entries left after the pop, moved down by one if an entry was taken
    assign remaining = pop ? {1'b0, occupied[ENTRIES-1:1]} : occupied;

    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        logic        below;
        logic [16:0] above;

        if (index == 0) begin : g_head
            assign below = 1'b1;
        end else begin : g_body
            assign below = remaining[index-1];
        end

        if (index == ENTRIES - 1) begin : g_top
            assign above = entry[index];
        end else begin : g_shift
            assign above = entry[index+1];
        end

        assign occupied_next[index] = remaining[index] || (push && below);

        // Empty entries take the input, and only the lowest one becomes occupied
        always_ff @(posedge clk_out or negedge rst_n) begin
            if (!rst_n) begin
                entry[index] <= 17'd0;
            end else if (!remaining[index]) begin
                entry[index] <= {decision_first, decision_data};
            end else if (pop) begin
                entry[index] <= above;
            end
        end
    end

    // ROOM

    // Room now lets a step rise next cycle and push an edge later, behind a
    // push that the step already issued may still make. The current room
    // stands for that step, so room stays only while count + room <= 3.
    always_ff @(posedge clk_out or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= '0;
            room <= 1'b1;
        end else begin
            occupied <= occupied_next;
            room <= room ? !occupied_next[ENTRIES-2] : !occupied_next[ENTRIES-1];
        end
    end

    assert property (@(posedge clk_out) !(push && !pop && occupied[ENTRIES-1]));

    assign m_axis_tvalid = occupied[0];
    assign m_axis_tuser = entry[0][16];
    assign m_axis_tdata = entry[0][15:0];

    // SYMBOL COUNT

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_event <= 1'b0;
        end else begin
            symbol_event <= m_axis_tvalid && m_axis_tready;
        end
    end

endmodule
