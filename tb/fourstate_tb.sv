// Four-state check that no control output is unknown once both resets have acted.
`timescale 1ns/1ps
module fourstate_tb;

    localparam realtime CLK_HALF = 3.521;
    localparam realtime PCLK_HALF = 10.0;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n;
    logic        presetn;
    logic [31:0] s0_axis_tdata;
    logic        s0_axis_tuser;
    logic        s0_axis_tvalid;
    logic        s0_axis_tready;
    logic [31:0] s1_axis_tdata;
    logic        s1_axis_tuser;
    logic        s1_axis_tvalid;
    logic        s1_axis_tready;
    logic        sb_valid;
    logic [3:0]  sb_profile;
    logic [15:0] m_axis_tdata;
    logic        m_axis_tuser;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic [11:0] paddr;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [31:0] pwdata;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    logic [35:0] words [0:4095];
    int          errors = 0;
    int          checked = 0;
    bit          judging = 0;

    gakyid_cmb dut (.*);

    always #(CLK_HALF) clk = ~clk;
    initial begin
        #(3.3);
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    // CONTROL OUTPUTS
    wire [6:0] control = {s0_axis_tready, s1_axis_tready, m_axis_tvalid, m_axis_tuser, pready, pslverr, ^scan_out};

    always @(posedge clk) begin
        if (judging) begin
            checked++;
            if ((^control) === 1'bx) begin
                errors++;
                if (errors <= 10)
                    $display("unknown control output at %0t ns: tready %b %b, m_axis_tvalid %b, tuser %b, pready %b, pslverr %b, scan_out %b",
                             $time, s0_axis_tready, s1_axis_tready, m_axis_tvalid, m_axis_tuser, pready, pslverr, scan_out);
            end
            if (m_axis_tvalid === 1'b1 && (^m_axis_tdata) === 1'bx) begin
                errors++;
                if (errors <= 10)
                    $display("unknown decision data at %0t ns", $time);
            end
        end
    end

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge pclk);
        psel = 1'b1;
        pwrite = 1'b1;
        paddr = address;
        pwdata = data;
        @(negedge pclk);
        penable = 1'b1;
        do @(posedge pclk); while (pready !== 1'b1);
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    initial begin
        string case_name;
        int    count;
        int    cycles;
        if (!$value$plusargs("case=%s", case_name))
            case_name = "idle";
        $readmemh({"tests/cases/", case_name, "/branch0.hex"}, words);

        // every input known; flops, latches and SRAMs start unknown
        rst_n = 1'b0;
        presetn = 1'b0;
        {s0_axis_tdata, s0_axis_tuser, s0_axis_tvalid} = '0;
        {s1_axis_tdata, s1_axis_tuser, s1_axis_tvalid} = '0;
        {sb_valid, sb_profile, m_axis_tready} = '0;
        {paddr, psel, penable, pwrite, pwdata} = '0;
        {scan_en, test_mode, scan_in} = '0;

        #(80.0);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
        judging = 1;

        // configuration, then one burst of the case on both branches
        apb_write(12'h004, 32'h1);
        repeat (20) @(posedge clk);
        m_axis_tready = 1'b1;
        count = 0;
        cycles = 0;
        while (count < 1200 && words[count] !== 36'hfffffffff && cycles < 20000) begin
            cycles++;
            @(negedge clk);
            s0_axis_tvalid = 1'b1;
            s1_axis_tvalid = 1'b1;
            {s0_axis_tuser, s0_axis_tdata} = words[count][32:0];
            {s1_axis_tuser, s1_axis_tdata} = words[count][32:0];
            @(posedge clk);
            if (s0_axis_tready === 1'b1 && s1_axis_tready === 1'b1)
                count++;
        end
        @(negedge clk);
        s0_axis_tvalid = 1'b0;
        s1_axis_tvalid = 1'b0;
        repeat (400) @(posedge clk);

        if (count < 1200 && words[count] !== 36'hfffffffff)
            errors++;
        $display("four-state: %0d words sent, %0d cycles judged, %0d unknown", count, checked, errors);
        if (errors == 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL");
        $finish;
    end

endmodule
