// Self-guided gains

module lr_sgr_gain #(
    parameter int RADIUS = 2,
    localparam int BOX_A_WIDTH = (RADIUS == 2) ? 25 : 24,
    localparam int BOX_B_WIDTH = (RADIUS == 2) ? 15 : 14,
    localparam int SCALE_WIDTH = (RADIUS == 2) ? 8 : 12
) (
    input  logic                   clk,
    input  logic [BOX_A_WIDTH-1:0] box_a,
    input  logic [BOX_B_WIDTH-1:0] box_b,
    input  logic [SCALE_WIDTH-1:0] scale,
    input  logic                   bit10,
    output logic [8:0]             gain_a,
    output logic [17:0]            gain_b
);

    localparam int LATENCY = 8;

    localparam int ROUNDED_WIDTH = (RADIUS == 2) ? 21 : 20;
    localparam int D_WIDTH = (RADIUS == 2) ? 13 : 12;
    localparam int P_WIDTH = (RADIUS == 2) ? 26 : 23;
    localparam int Z_WIDTH = P_WIDTH + SCALE_WIDTH;
    localparam int BN_WIDTH = 23;
    localparam int CSA_WIDTH = Z_WIDTH;
    localparam int CSA_ROWS = 12;

    // The carry rows are zero below these bits, so the sum rows' bits there never carry into the
    // rounded results and are not stored.
    localparam int Z_LOW = (RADIUS == 2) ? 5 : 6;
    localparam int OFFSET_LOW = (RADIUS == 2) ? 4 : 2;

    // Round the box sums to 8-bit precision
    // An 8-bit box keeps its sums below 2^ROUNDED_WIDTH and 2^D_WIDTH, so the upper bits are dropped.
    logic [ROUNDED_WIDTH-1:0] rounded_a_s1;
    logic [D_WIDTH-1:0]       d_s1;
    logic [BOX_B_WIDTH-1:0]   box_b_s1;
    logic [SCALE_WIDTH-1:0]   scale_s1;

    always_ff @(posedge clk) begin
        if (bit10) begin
            rounded_a_s1 <= ROUNDED_WIDTH'((box_a + BOX_A_WIDTH'(8)) >> 4);
            d_s1 <= D_WIDTH'((box_b + BOX_B_WIDTH'(2)) >> 2);
        end else begin
            rounded_a_s1 <= box_a[ROUNDED_WIDTH-1:0];
            d_s1 <= box_b[D_WIDTH-1:0];
        end
        box_b_s1 <= box_b;
        scale_s1 <= scale;
    end

    // Square with folded partial products
    // Row i is x[i] * (2^2i + sum over j > i of x[j] * 2^(i+j+1)), which holds each cross
    // product once and about halves the adder tree of a plain multiplier.
    function automatic logic [P_WIDTH-1:0] square(input logic [D_WIDTH-1:0] x);
        logic [P_WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < D_WIDTH; i++) begin
            total = total + ({P_WIDTH{x[i]}} & ((((P_WIDTH'(x) >> (i + 1)) << 2) | P_WIDTH'(1)) << (2 * i)));
        end
        return total;
    endfunction

    // Square d and scale a by n
    logic [P_WIDTH-1:0]     d_square_s2;
    logic [P_WIDTH-1:0]     scaled_a_s2;
    logic [BOX_B_WIDTH-1:0] box_b_s2;
    logic [SCALE_WIDTH-1:0] scale_s2;

    always_ff @(posedge clk) begin
        d_square_s2 <= square(d_s1);
        if (RADIUS == 2) begin
            scaled_a_s2 <= (P_WIDTH'(rounded_a_s1) << 4) + (P_WIDTH'(rounded_a_s1) << 3) + P_WIDTH'(rounded_a_s1);
        end else begin
            scaled_a_s2 <= (P_WIDTH'(rounded_a_s1) << 3) + P_WIDTH'(rounded_a_s1);
        end
        box_b_s2 <= box_b_s1;
        scale_s2 <= scale_s1;
    end

    // Clamp p at zero
    logic [P_WIDTH:0]       difference;
    logic [P_WIDTH-1:0]     p_s3;
    logic [BOX_B_WIDTH-1:0] box_b_s3;
    logic [SCALE_WIDTH-1:0] scale_s3;

    assign difference = {1'b0, scaled_a_s2} - {1'b0, d_square_s2};

    always_ff @(posedge clk) begin
        p_s3 <= difference[P_WIDTH] ? '0 : difference[P_WIDTH-1:0];
        box_b_s3 <= box_b_s2;
        scale_s3 <= scale_s2;
    end

    // Reduce partial products to a sum row and a carry row
    // The two wide products are split over two stages: the first ends in carry-save form and the
    // carry-propagate add is done with the rounding in the next one.
    function automatic logic [1:0][CSA_WIDTH-1:0] carry_save(input logic [CSA_ROWS-1:0][CSA_WIDTH-1:0] rows_in,
                                                             input int count_in);
        logic [CSA_WIDTH-1:0] rows [CSA_ROWS];
        logic [CSA_WIDTH-1:0] first;
        logic [CSA_WIDTH-1:0] second;
        logic [CSA_WIDTH-1:0] third;
        int count;
        int kept;
        int k;
        for (int i = 0; i < CSA_ROWS; i++) begin
            rows[i] = rows_in[i];
        end
        count = count_in;
        while (count > 2) begin
            kept = 0;
            for (k = 0; k + 3 <= count; k += 3) begin
                first = rows[k];
                second = rows[k + 1];
                third = rows[k + 2];
                rows[kept] = first ^ second ^ third;
                rows[kept + 1] = ((first & second) | (first & third) | (second & third)) << 1;
                kept += 2;
            end
            for (; k < count; k++) begin
                rows[kept] = rows[k];
                kept++;
            end
            count = kept;
        end
        return {rows[1], rows[0]};
    endfunction

    // Form the partial products of p * s
    logic [CSA_ROWS-1:0][CSA_WIDTH-1:0] z_products;

    always_comb begin
        z_products = '0;
        for (int i = 0; i < SCALE_WIDTH; i++) begin
            z_products[i] = {CSA_WIDTH{scale_s3[i]}} & (CSA_WIDTH'(p_s3) << i);
        end
    end

    logic [1:0][CSA_WIDTH-1:0]     z_rows;
    logic [1:0][CSA_WIDTH-1:Z_LOW] z_rows_s4;
    logic [BOX_B_WIDTH-1:0]        box_b_s4;

    assign z_rows = carry_save(z_products, SCALE_WIDTH);

    always_ff @(posedge clk) begin
        z_rows_s4[1] <= z_rows[1][CSA_WIDTH-1:Z_LOW];
        z_rows_s4[0] <= z_rows[0][CSA_WIDTH-1:Z_LOW];
        box_b_s4 <= box_b_s3;
    end

    // Round z and saturate it to the table range
    logic [Z_WIDTH-1:0]     z_sum;
    logic [7:0]             index_s5;
    logic [BOX_B_WIDTH-1:0] box_b_s5;

    assign z_sum = {z_rows_s4[1], Z_LOW'(0)} + {z_rows_s4[0], Z_LOW'(0)} + Z_WIDTH'(1 << 19);

    always_ff @(posedge clk) begin
        index_s5 <= (z_sum[Z_WIDTH-1:28] != 0) ? 8'd255 : z_sum[27:20];
        box_b_s5 <= box_b_s4;
    end

    // Look up a2 and scale b by one over n
    logic [8:0]          a2_s6;
    logic [BN_WIDTH-1:0] scaled_b_s6;

    lr_sgr_table u_table (
        .clk   (clk),
        .index (index_s5),
        .gain  (a2_s6)
    );

    always_ff @(posedge clk) begin
        if (RADIUS == 2) begin
            scaled_b_s6 <= (BN_WIDTH'(box_b_s5) << 7) + (BN_WIDTH'(box_b_s5) << 5) + (BN_WIDTH'(box_b_s5) << 2);
        end else begin
            scaled_b_s6 <= (BN_WIDTH'(box_b_s5) << 9) - (BN_WIDTH'(box_b_s5) << 6) + (BN_WIDTH'(box_b_s5) << 3) - BN_WIDTH'(box_b_s5);
        end
    end

    // Form (256 - a2) times the scaled b in carry-save form
    // (256 - a2) * bn is summed as (255 - a2) * bn + bn, which keeps an incrementer out of the
    // multiplier path. Both terms are forced to zero for a2 = 256.
    logic [7:0]                         inverse_a2;
    logic [BN_WIDTH-1:0]                carry_term;
    logic [CSA_ROWS-1:0][CSA_WIDTH-1:0] offset_products;
    logic [1:0][CSA_WIDTH-1:0]          offset_rows;
    logic [1:0][CSA_WIDTH-1:OFFSET_LOW] offset_rows_s7;
    logic [8:0]                         a2_s7;

    assign inverse_a2 = a2_s6[8] ? 8'd0 : ~a2_s6[7:0];
    assign carry_term = a2_s6[8] ? '0 : scaled_b_s6;

    always_comb begin
        offset_products = '0;
        for (int i = 0; i < 8; i++) begin
            offset_products[i] = {CSA_WIDTH{inverse_a2[i]}} & (CSA_WIDTH'(scaled_b_s6) << i);
        end
        offset_products[8] = CSA_WIDTH'(carry_term);
    end

    assign offset_rows = carry_save(offset_products, 9);

    always_ff @(posedge clk) begin
        offset_rows_s7[1] <= offset_rows[1][CSA_WIDTH-1:OFFSET_LOW];
        offset_rows_s7[0] <= offset_rows[0][CSA_WIDTH-1:OFFSET_LOW];
        a2_s7 <= a2_s6;
    end

    // Round B
    logic [30:0] offset_sum;

    assign offset_sum = 31'({offset_rows_s7[1], OFFSET_LOW'(0)}) + 31'({offset_rows_s7[0], OFFSET_LOW'(0)}) + 31'd2048;

    always_ff @(posedge clk) begin
        gain_a <= a2_s7;
        gain_b <= offset_sum[29:12];
    end

endmodule
