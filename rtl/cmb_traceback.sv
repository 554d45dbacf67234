// Traceback over four survivor banks and reversal of the decoded symbols.
module cmb_traceback (
    input  logic        clk_step,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        tb_valid,
    input  logic        tb_frame_start,
    input  logic [63:0] tb_word,
    output logic        decision_valid,
    output logic        decision_first,
    output logic [15:0] decision_data
);

    localparam int DEPTH = 48;
    localparam int QUEUE = 4;

    // WRITE COUNTER

    logic [5:0] write_step;                       // address of the word on tb_word
    logic [2:0] write_period;                     // bank in [1:0], with one more bit for tuser tags
    logic [5:0] next_step;
    logic [2:0] next_period;
    logic       period_end;

    // The counter stands still on the invalid words of the pipeline fill, so
    // they are written to word 0 of bank 0 and overwritten by symbol 0.
    assign period_end = write_step == 6'(DEPTH - 1);
    assign next_step = !tb_valid ? write_step : period_end ? 6'd0 : write_step + 6'd1;
    assign next_period = tb_valid && period_end ? write_period + 3'd1 : write_period;

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            write_step <= 6'd0;
            write_period <= 3'd0;
        end else begin
            write_step <= next_step;
            write_period <= next_period;
        end
    end

    // BANK REQUESTS

    logic       primed;                           // decisions flow, the period count may wrap
    logic       trace_enable;
    logic       decode_enable;
    logic [1:0] trace_target;
    logic [1:0] decode_target;
    logic [3:0] write_request;
    logic [3:0] trace_request;
    logic [3:0] decode_request;

    // Period k writes bank k, traces bank k-1 and decodes bank k-3. The first
    // useful trace is of bank 1, which gives the start state of bank 0.
    assign trace_enable = primed || next_period >= 3'd2;
    assign decode_enable = primed || next_period >= 3'd3;
    assign trace_target = next_period[1:0] - 2'd1;
    assign decode_target = next_period[1:0] + 2'd1;

    for (genvar bank = 0; bank < 4; bank++) begin : g_request
        assign write_request[bank] = next_period[1:0] == 2'(bank);
        assign trace_request[bank] = trace_enable && trace_target == 2'(bank);
        assign decode_request[bank] = decode_enable && decode_target == 2'(bank);
    end

    // BANKS

    logic [3:0]  bank_enable;
    logic [3:0]  bank_write;
    logic [5:0]  bank_address [4];
    logic [63:0] bank_data [4];

    // Both reads run at the same address, counting down while the write counts up
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        always_ff @(posedge clk_step or negedge rst_n) begin
            if (!rst_n) begin
                bank_enable[bank] <= 1'b0;
                bank_write[bank] <= 1'b0;
                bank_address[bank] <= 6'd0;
            end else begin
                bank_enable[bank] <= write_request[bank] || trace_request[bank] || decode_request[bank];
                bank_write[bank] <= write_request[bank];
                bank_address[bank] <= write_request[bank] ? next_step : 6'(DEPTH - 1) - next_step;
            end
        end

        assert property (@(posedge clk_step)
            !(write_request[bank] && trace_request[bank])
            && !(write_request[bank] && decode_request[bank])
            && !(trace_request[bank] && decode_request[bank]));
    end

    cmb_sram_1p_64x64 u_bank0 (
        .clk        (clk_step),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (tb_word),
        .read_data  (bank_data[0])
    );

    cmb_sram_1p_64x64 u_bank1 (
        .clk        (clk_step),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (tb_word),
        .read_data  (bank_data[1])
    );

    cmb_sram_1p_64x64 u_bank2 (
        .clk        (clk_step),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (tb_word),
        .read_data  (bank_data[2])
    );

    cmb_sram_1p_64x64 u_bank3 (
        .clk        (clk_step),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (tb_word),
        .read_data  (bank_data[3])
    );

    // READ PIPELINE

    logic [5:0] access_step;                      // read at the macros now
    logic [2:0] access_period;
    logic [5:0] data_step;                        // read whose data is in the bank registers
    logic [2:0] data_period;
    logic [3:0] trace_pick;                       // bank under trace, one-hot
    logic [3:0] decode_pick;                      // bank under decode, one-hot

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            access_step <= 6'd0;
            access_period <= 3'd0;
            data_step <= 6'd0;
            data_period <= 3'd0;
            trace_pick <= 4'd0;
            decode_pick <= 4'd0;
            primed <= 1'b0;
        end else begin
            access_step <= write_step;
            access_period <= write_period;
            data_step <= access_step;
            data_period <= access_period;
            trace_pick <= 4'b0001 << (access_period[1:0] - 2'd1);
            decode_pick <= 4'b0001 << (access_period[1:0] + 2'd1);
            primed <= primed || data_period[2];
        end
    end

    // TRACE AND DECODE

    logic        last_word;
    logic        decode_active;
    logic        output_active;
    logic [15:0] trace_part [4];
    logic [63:0] decode_part [4];
    logic [15:0] trace_decisions;
    logic [63:0] decode_word;
    logic [2:0]  trace_state;
    logic [2:0]  decode_state;
    logic [1:0]  trace_branch;
    logic [1:0]  decode_branch;
    logic [2:0]  trace_next;
    logic [2:0]  decode_next;
    logic [2:0]  subset;
    logic [4:0]  uncoded;
    logic        coded_z1;
    logic        coded_z2;
    logic [15:0] decoded;

    assign last_word = data_step == 6'(DEPTH - 1);
    assign decode_active = primed || data_period >= 3'd3;
    assign output_active = primed || data_period[2];

    // Bank selection
    for (genvar bank = 0; bank < 4; bank++) begin : g_pick
        assign trace_part[bank] = {16{trace_pick[bank]}} & bank_data[bank][15:0];
        assign decode_part[bank] = {64{decode_pick[bank]}} & bank_data[bank];
    end

    assign trace_decisions = trace_part[0] | trace_part[1] | trace_part[2] | trace_part[3];
    assign decode_word = decode_part[0] | decode_part[1] | decode_part[2] | decode_part[3];

    // Predecessor of state (A', B', C') is {C', dec}
    assign trace_branch = trace_decisions[2 * trace_state +: 2];
    assign trace_next = {trace_state[0], trace_branch};
    assign decode_branch = decode_word[2 * decode_state +: 2];
    assign decode_next = {decode_state[0], decode_branch};

    // Branch subset, coded bits and output word
    assign coded_z1 = decode_state[2] ^ decode_branch[1];
    assign coded_z2 = decode_state[1] ^ decode_branch[0];
    assign subset = {coded_z2, coded_z1, decode_state[0]};
    assign uncoded = decode_word[16 + 5 * subset +: 5];
    assign decoded = {decode_word[59:56], decode_word[63:60], 1'b0, uncoded, coded_z2, coded_z1};

    // The trace restarts from state 0 at its last word, where the decode takes
    // the merged state for the bank that it starts on next.
    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            trace_state <= 3'd0;
            decode_state <= 3'd0;
        end else begin
            trace_state <= last_word ? 3'd0 : trace_next;
            decode_state <= last_word ? trace_next : decode_next;
        end
    end

    // SYMBOL REGISTER

    logic [15:0] symbol_word;
    logic [5:0]  symbol_row;
    logic        symbol_write;
    logic        symbol_read;
    logic        symbol_first;
    logic        start_hit;

    // The row is read out and refilled in the same step. The direction flips
    // each period, so a row always holds the symbol that leaves next from it.
    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            symbol_word <= 16'd0;
            symbol_row <= 6'd0;
            symbol_write <= 1'b0;
            symbol_read <= 1'b0;
            symbol_first <= 1'b0;
        end else begin
            symbol_word <= decoded;
            symbol_row <= data_period[0] ? 6'(DEPTH - 1) - data_step : data_step;
            symbol_write <= decode_active;
            symbol_read <= output_active;
            symbol_first <= start_hit;
        end
    end

    // REVERSAL BUFFER

    logic [DEPTH-1:0] row_enable;
    logic [DEPTH-1:0] row_clock;
    logic [15:0]      reversal [DEPTH];

    for (genvar row = 0; row < DEPTH; row++) begin : g_row
        logic [15:0] held;

        assign row_enable[row] = symbol_write && symbol_row == 6'(row);

        cmb_clock_gate u_gate (
            .clk         (clk_step),
            .enable      (row_enable[row]),
            .test_enable (scan_en),
            .gated_clk   (row_clock[row])
        );

        always_ff @(posedge row_clock[row] or negedge rst_n) begin
            if (!rst_n) begin
                held <= 16'd0;
            end else begin
                held <= symbol_word;
            end
        end

        assign reversal[row] = held;
    end

    // FRAME START QUEUE

    logic [8:0] start_tag [QUEUE];                // {period, step} of a frame start
    logic [1:0] start_head;
    logic [1:0] start_tail;
    logic [2:0] start_count;
    logic       start_push;

    // Tags count eight periods, so a frame start four periods later never
    // matches the decision that leaves now. Entries live 194 steps, and a fifth
    // frame start in that time finds the queue full and loses its tuser.
    assign start_push = tb_valid && tb_frame_start && start_count != 3'(QUEUE);
    assign start_hit = start_count != 3'd0 && start_tag[start_head] == {~data_period[2], data_period[1:0], data_step};

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            start_head <= 2'd0;
            start_tail <= 2'd0;
            start_count <= 3'd0;
        end else begin
            if (start_push) begin
                start_tail <= start_tail + 2'd1;
            end
            if (start_hit) begin
                start_head <= start_head + 2'd1;
            end
            start_count <= start_count + 3'(start_push) - 3'(start_hit);
        end
    end

    for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
        always_ff @(posedge clk_step or negedge rst_n) begin
            if (!rst_n) begin
                start_tag[entry] <= 9'd0;
            end else if (start_push && start_tail == 2'(entry)) begin
                start_tag[entry] <= {write_period, write_step};
            end
        end
    end

    // DECISIONS

    always_ff @(posedge clk_step or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            decision_first <= 1'b0;
            decision_data <= 16'd0;
        end else begin
            decision_valid <= symbol_read;
            decision_first <= symbol_first;
            decision_data <= reversal[symbol_row];
        end
    end

endmodule
