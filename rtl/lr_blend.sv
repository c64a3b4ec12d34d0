// Restoration blend and output select

module lr_blend (
    input  logic        clk,
    input  logic [9:0]  sample,
    input  logic [15:0] filtered0,
    input  logic [15:0] filtered1,
    input  logic [9:0]  wiener,
    input  logic [1:0]  filter_type,   // 0 none, 1 Wiener, 2 self-guided
    input  logic [7:0]  weight0,       // signed
    input  logic [7:0]  weight1,       // signed
    input  logic        use_pass0,     // r0 != 0
    input  logic        use_pass1,     // r1 != 0
    input  logic        bit10,         // two cycles after the other inputs
    output logic [9:0]  restored
);

    localparam int LATENCY = 3;

    // Take differences against the pass 1 term
    // With w2 = 128 - w0 - w1 the projection is 128 * f1 + w0 * (f0 - f1) + w1 * (u - f1),
    // which needs two multipliers instead of three.
    logic [15:0]        scaled_sample;
    logic [15:0]        term0;
    logic [15:0]        term1;
    logic signed [16:0] difference0_s1;
    logic signed [16:0] difference1;
    logic [16:1]        difference1_upper_s1;
    logic signed [16:0] difference1_s1;
    logic [15:0]        term1_s1;
    logic [15:0]        weights_s1;
    logic [9:0]         sample_s1;
    logic [9:0]         wiener_s1;
    logic [1:0]         filter_type_s1;

    assign scaled_sample = {2'b00, sample, 4'b0000};
    assign term0 = use_pass0 ? filtered0 : scaled_sample;
    assign term1 = use_pass1 ? filtered1 : scaled_sample;
    assign difference1 = {1'b0, scaled_sample} - {1'b0, term1};

    always_ff @(posedge clk) begin
        difference0_s1 <= {1'b0, term0} - {1'b0, term1};
        difference1_upper_s1 <= difference1[16:1];
        term1_s1 <= term1;
        weights_s1 <= {weight1, weight0};
        sample_s1 <= sample;
        wiener_s1 <= wiener;
        filter_type_s1 <= filter_type;
    end

    // The scaled sample is even, so bit 0 of its difference is bit 0 of the pass 1 term and is not stored.
    assign difference1_s1 = {difference1_upper_s1, term1_s1[0]};

    // Multiply by a signed 8-bit coefficient with radix-4 Booth digits
    // Each digit selects 0, x or 2x and may negate it, so four partial products replace eight.
    function automatic logic [24:0] booth_multiply(input logic [7:0] coefficient,
                                                   input logic signed [16:0] value);
        logic [8:0]  bits;
        logic        one;
        logic        two;
        logic        negative;
        logic [24:0] row;
        logic [24:0] total;
        bits = {coefficient, 1'b0};
        total = '0;
        for (int j = 0; j < 4; j++) begin
            one = bits[2 * j + 1] ^ bits[2 * j];
            two = (bits[2 * j + 2] & ~bits[2 * j + 1] & ~bits[2 * j]) | (~bits[2 * j + 2] & bits[2 * j + 1] & bits[2 * j]);
            negative = bits[2 * j + 2];
            row = ({25{one}} & 25'(value)) | ({25{two}} & (25'(value) << 1));
            total = total + ((row ^ {25{negative}}) << (2 * j)) + (25'(negative) << (2 * j));
        end
        return total;
    endfunction

    // Multiply the differences by the weights
    logic signed [24:0] product0_s2;
    logic signed [24:0] product1_s2;
    logic [15:0]        term1_s2;
    logic [9:0]         sample_s2;
    logic [9:0]         wiener_s2;
    logic [1:0]         filter_type_s2;

    always_ff @(posedge clk) begin
        product0_s2 <= booth_multiply(weights_s1[7:0], difference0_s1);
        product1_s2 <= booth_multiply(weights_s1[15:8], difference1_s1);
        term1_s2 <= term1_s1;
        sample_s2 <= sample_s1;
        wiener_s2 <= wiener_s1;
        filter_type_s2 <= filter_type_s1;
    end

    // Sum, round, clip and select the filter
    logic signed [16:0] term1_signed;
    logic signed [25:0] projection;
    logic signed [14:0] rounded;
    logic signed [14:0] maximum;
    logic [9:0]         clipped;

    assign term1_signed = {1'b0, term1_s2};
    assign projection = (26'(term1_signed) <<< 7) + 26'(product0_s2) + 26'(product1_s2) + 26'sd1024;
    assign rounded = projection[25:11];
    assign maximum = bit10 ? 15'sd1023 : 15'sd255;

    assign clipped = (rounded < 0) ? 10'd0 : (rounded > maximum) ? maximum[9:0] : rounded[9:0];

    always_ff @(posedge clk) begin
        case (filter_type_s2)
            2'd1: restored <= wiener_s2;
            2'd2: restored <= clipped;
            default: restored <= sample_s2;
        endcase
    end

endmodule
