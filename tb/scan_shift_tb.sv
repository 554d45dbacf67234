// Shifts a random pattern through every scan chain of a netlist and compares each output with its delayed input.
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 16384;
    localparam realtime HALF = 20.0;           // both clocks at 40 ns in shift
    localparam realtime PCLK_OFFSET = 7.0;     // keeps the two domains' edges apart

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic [31:0] s0_axis_tdata = '0;
    logic        s0_axis_tuser = 1'b0;
    logic        s0_axis_tvalid = 1'b0;
    logic        s0_axis_tready;
    logic [31:0] s1_axis_tdata = '0;
    logic        s1_axis_tuser = 1'b0;
    logic        s1_axis_tvalid = 1'b0;
    logic        s1_axis_tready;
    logic        sb_valid = 1'b0;
    logic [3:0]  sb_profile = '0;
    logic [15:0] m_axis_tdata;
    logic        m_axis_tuser;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    gakyid_cmb dut (.*);

    // CHAIN SETTINGS
    int          cycles;
    int          length [CHAINS];
    bit          on_pclk [CHAINS];
    bit          inverted [CHAINS];
    bit          active [CHAINS];
    bit          sent [CHAINS][MAX_CYCLES];
    bit          seen [CHAINS][MAX_CYCLES];
    int unsigned state [CHAINS];
    int          finished = 0;

    always #(HALF) clk = ~clk;
    initial begin
        #(PCLK_OFFSET);
        forever #(HALF) pclk = ~pclk;
    end

    function automatic bit next_bit(int chain);
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        return state[chain][0];
    endfunction

    // SHIFT
    // Each falling edge of the chain's clock first samples scan_out, which the rising edge before it set, and
    // then presents the next pattern bit for the rising edge after it.
    task automatic shift_chain(int chain);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (on_pclk[chain])
                @(negedge pclk);
            else
                @(negedge clk);
            if (cycle > 0)
                seen[chain][cycle - 1] = scan_out[chain];
            sent[chain][cycle] = next_bit(chain);
            scan_in[chain] = sent[chain][cycle];
        end
        finished++;
    endtask

    // CHECK
    function automatic int mismatches(int chain, int delay);
        int count = 0;
        for (int cycle = delay; cycle < cycles - 1; cycle++)
            if (seen[chain][cycle] != (sent[chain][cycle - delay + 1] ^ inverted[chain]))
                count++;
        return count;
    endfunction

    function automatic void judge(int chain);
        int errors;
        int compared;
        int found = -1;
        compared = cycles - 1 - length[chain];
        errors = mismatches(chain, length[chain]);
        if (errors == 0) begin
            $display("CHAIN %0d length %0d compared %0d mismatches 0 PASS", chain, length[chain], compared);
            return;
        end

        // The delay that the output does show, if any, says how the chain is broken
        for (int delay = 1; delay < cycles / 2 && found < 0; delay++)
            if (mismatches(chain, delay) == 0)
                found = delay;
        $display("CHAIN %0d length %0d compared %0d mismatches %0d observed_delay %0d FAIL", chain, length[chain],
                 compared, errors, found);
    endfunction

    initial begin
        int seed = 1;
        int chains_on = 0;
        int longest = 0;
        void'($value$plusargs("seed=%d", seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            string key;
            int value;
            key = $sformatf("length%0d=%%d", chain);
            active[chain] = $value$plusargs(key, value);
            length[chain] = active[chain] ? value : 0;
            key = $sformatf("pclk%0d=%%d", chain);
            on_pclk[chain] = $value$plusargs(key, value) ? value != 0 : 1'b0;
            key = $sformatf("inverted%0d=%%d", chain);
            inverted[chain] = $value$plusargs(key, value) ? value != 0 : 1'b0;
            state[chain] = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B) ^ (chain * 32'h27D4EB2F);
            if (active[chain]) begin
                chains_on++;
                if (length[chain] > longest)
                    longest = length[chain];
            end
        end
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 2 * longest + 256;
        if (chains_on == 0 || longest == 0 || cycles + 1 > MAX_CYCLES || cycles < 2 * longest + 1) begin
            $display("SCAN BENCH ERROR: %0d chains, longest %0d, %0d cycles (at most %0d)", chains_on, longest, cycles,
                     MAX_CYCLES - 1);
            $finish;
        end
        $display("shifting %0d cycles through %0d chains, longest %0d", cycles, chains_on, longest);

        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int index = chain;
            if (active[index])
                fork
                    shift_chain(index);
                join_none
        end
        wait (finished == chains_on);
        for (int chain = 0; chain < CHAINS; chain++)
            if (active[chain])
                judge(chain);
        $display("SCAN BENCH DONE");
        $finish;
    end

    initial begin
        #(HALF * 2.0 * (MAX_CYCLES + 10));
        $display("SCAN BENCH ERROR: watchdog");
        $finish;
    end

endmodule
