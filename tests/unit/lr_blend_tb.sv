// Restoration blend unit test

module lr_blend_tb;

    localparam int WIDTH = 83;

    logic             clk = 1'b0;
    logic [WIDTH-1:0] vectors [65536];
    logic [31:0]      count [1];
    string            directory;
    int               errors = 0;

    logic        bit10_applied;
    logic [1:0]  bit10_delay;
    logic        bit10;
    logic        use_pass1;
    logic        use_pass0;
    logic [7:0]  weight1;
    logic [7:0]  weight0;
    logic [1:0]  filter_type;
    logic [9:0]  wiener;
    logic [15:0] filtered1;
    logic [15:0] filtered0;
    logic [9:0]  sample;
    logic [9:0]  restored;
    logic [9:0]  expected;

    lr_blend dut (
        .clk         (clk),
        .sample      (sample),
        .filtered0   (filtered0),
        .filtered1   (filtered1),
        .wiener      (wiener),
        .filter_type (filter_type),
        .weight0     (weight0),
        .weight1     (weight1),
        .use_pass0   (use_pass0),
        .use_pass1   (use_pass1),
        .bit10       (bit10),
        .restored    (restored)
    );

    always #0.5 clk = ~clk;

    // Give the bit depth two cycles after the other inputs
    always @(posedge clk) begin
        bit10_delay <= {bit10_delay[0], bit10_applied};
    end

    assign bit10 = bit10_delay[1];

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/lanes/vectors";
        end
        $readmemh({directory, "/lr_blend.count.hex"}, count);
        $readmemh({directory, "/lr_blend.hex"}, vectors);
        $display("lr_blend: %0d vectors, latency %0d", count[0], dut.LATENCY);

        for (int cycle = 0; cycle < count[0] + dut.LATENCY - 1; cycle++) begin
            if (cycle < count[0]) begin
                {bit10_applied, use_pass1, use_pass0, weight1, weight0, filter_type, wiener, filtered1, filtered0,
                 sample} = vectors[cycle][WIDTH-1:10];
            end
            @(posedge clk);
            #0.1;

            // Check the vector that has reached the output
            if (cycle >= dut.LATENCY - 1) begin
                expected = vectors[cycle - dut.LATENCY + 1][9:0];
                if (restored !== expected) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("lr_blend: vector %0d gives %0d, expected %0d", cycle - dut.LATENCY + 1,
                                 restored, expected);
                    end
                end
            end
        end

        if (errors != 0) begin
            $fatal(1, "lr_blend: FAIL, %0d of %0d vectors differ", errors, count[0]);
        end
        $display("lr_blend: PASS, %0d vectors", count[0]);
        $finish;
    end

endmodule
