// Carry-save reduction of many operands to a sum and a carry vector.
module cmb_csa_tree #(
    parameter int COUNT = 3,
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] operand [COUNT],
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    // Each level turns every group of three vectors into two
    function automatic int level_size(int count, int level);
        int size;
        size = count;
        for (int l = 0; l < level; l++) begin
            size = size - size / 3;
        end
        return size;
    endfunction

    function automatic int level_count(int count);
        int size;
        int levels;
        size = count;
        levels = 0;
        while (size > 2) begin
            size = size - size / 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count(COUNT);

    // WALLACE LEVELS
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
        localparam int SIZE = level_size(COUNT, l);

        logic [WIDTH-1:0] node [SIZE];

        if (l == 0) begin : g_input
            assign node = operand;
        end else begin : g_reduce
            localparam int PREVIOUS = level_size(COUNT, l - 1);
            localparam int PREVIOUS_GROUPS = PREVIOUS / 3;

            for (genvar g = 0; g < PREVIOUS_GROUPS; g++) begin : g_group
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;
                logic [WIDTH-2:0] majority;

                assign a = g_level[l-1].node[3*g];
                assign b = g_level[l-1].node[3*g+1];
                assign c = g_level[l-1].node[3*g+2];
                assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (c[WIDTH-2:0] & (a[WIDTH-2:0] ^ b[WIDTH-2:0]));
                assign node[2*g] = a ^ b ^ c;
                assign node[2*g+1] = {majority, 1'b0};
            end

            for (genvar r = 3 * PREVIOUS_GROUPS; r < PREVIOUS; r++) begin : g_pass
                assign node[r-PREVIOUS_GROUPS] = g_level[l-1].node[r];
            end
        end
    end

    if (COUNT == 1) begin : g_single
        assign sum = operand[0];
        assign carry = '0;
    end else begin : g_pair
        assign sum = g_level[LEVELS].node[0];
        assign carry = g_level[LEVELS].node[1];
    end

endmodule
