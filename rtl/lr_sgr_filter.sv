// Self-guided filter output

module lr_sgr_filter #(
    parameter int PASS = 1
) (
    input  logic                  clk,
    input  logic [2:0][2:0][8:0]  gain_a,    // [row][column], rows y-1 .. y+1
    input  logic [2:0][2:0][17:0] gain_b,    // [row][column], rows y-1 .. y+1
    input  logic [9:0]            sample,    // one cycle after the gains
    input  logic                  row_odd,   // plane row y is odd, pass 0 only
    output logic [15:0]           filtered
);

    localparam int LATENCY = 3;

    logic [13:0] sum_a_s1;
    logic [22:0] sum_b_s2;

    if (PASS == 0) begin : g_pass0

        // Sum the rows that carry weight
        // Only odd rows carry weight. On an odd output row the single weighted row is doubled,
        // so every row has a weight sum of 32 and a final shift of 9.
        logic [2:0][9:0]  column_a;
        logic [2:0][18:0] column_b;
        logic [2:0][18:0] column_b_s1;

        always_comb begin
            for (int c = 0; c < 3; c++) begin
                if (row_odd) begin
                    column_a[c] = {gain_a[1][c], 1'b0};
                    column_b[c] = {gain_b[1][c], 1'b0};
                end else begin
                    column_a[c] = 10'(gain_a[0][c]) + 10'(gain_a[2][c]);
                    column_b[c] = 19'(gain_b[0][c]) + 19'(gain_b[2][c]);
                end
            end
        end

        // Weight columns by 5, 6, 5
        always_ff @(posedge clk) begin
            sum_a_s1 <= (14'(column_a[0]) << 2) + 14'(column_a[0]) + (14'(column_a[1]) << 2) + (14'(column_a[1]) << 1)
                      + (14'(column_a[2]) << 2) + 14'(column_a[2]);
            column_b_s1 <= column_b;
        end

        always_ff @(posedge clk) begin
            sum_b_s2 <= (23'(column_b_s1[0]) << 2) + 23'(column_b_s1[0]) + (23'(column_b_s1[1]) << 2) + (23'(column_b_s1[1]) << 1)
                      + (23'(column_b_s1[2]) << 2) + 23'(column_b_s1[2]);
        end

    end else begin : g_pass1

        // Weight the cross by 4 and the corners by 3
        logic [20:0] cross_b_s1;
        logic [19:0] corner_b_s1;

        always_ff @(posedge clk) begin
            sum_a_s1 <= ((14'(gain_a[0][1]) + 14'(gain_a[1][0]) + 14'(gain_a[1][1]) + 14'(gain_a[1][2]) + 14'(gain_a[2][1])) << 2)
                      + (14'(gain_a[0][0]) + 14'(gain_a[0][2]) + 14'(gain_a[2][0]) + 14'(gain_a[2][2])) * 14'd3;
            cross_b_s1 <= 21'(gain_b[0][1]) + 21'(gain_b[1][0]) + 21'(gain_b[1][1]) + 21'(gain_b[1][2]) + 21'(gain_b[2][1]);
            corner_b_s1 <= 20'(gain_b[0][0]) + 20'(gain_b[0][2]) + 20'(gain_b[2][0]) + 20'(gain_b[2][2]);
        end

        always_ff @(posedge clk) begin
            sum_b_s2 <= (23'(cross_b_s1) << 2) + (23'(corner_b_s1) << 1) + 23'(corner_b_s1);
        end

    end

    // Multiply by each half of the sample
    logic [18:0] low_product_s2;
    logic [18:0] high_product_s2;

    always_ff @(posedge clk) begin
        low_product_s2 <= 19'(sum_a_s1) * 19'(sample[4:0]);
        high_product_s2 <= 19'(sum_a_s1) * 19'(sample[9:5]);
    end

    // Add and round
    logic [24:0] filter_sum;

    assign filter_sum = (25'(high_product_s2) << 5) + 25'(low_product_s2) + 25'(sum_b_s2) + 25'd256;

    always_ff @(posedge clk) begin
        filtered <= filter_sum[24:9];
    end

endmodule
