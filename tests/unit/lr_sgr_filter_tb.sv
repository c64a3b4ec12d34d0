// Self-guided filter output unit test

module lr_sgr_filter_tb #(
    parameter int PASS = 1
);

    localparam int WIDTH = 270;

    logic             clk = 1'b0;
    logic [WIDTH-1:0] vectors [65536];
    logic [31:0]      count [1];
    string            directory;
    string            name;
    int               errors = 0;

    logic                  row_odd;
    logic [9:0]            sample_applied;
    logic [9:0]            sample;
    logic [2:0][2:0][17:0] gain_b;
    logic [2:0][2:0][8:0]  gain_a;
    logic [15:0]           filtered;
    logic [15:0]           expected;

    lr_sgr_filter #(
        .PASS (PASS)
    ) dut (
        .clk      (clk),
        .gain_a   (gain_a),
        .gain_b   (gain_b),
        .sample   (sample),
        .row_odd  (row_odd),
        .filtered (filtered)
    );

    always #0.5 clk = ~clk;

    // Give the sample one cycle after the gains
    always @(posedge clk) begin
        sample <= sample_applied;
    end

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/lanes/vectors";
        end
        name = $sformatf("lr_sgr_filter_pass%0d", PASS);
        $readmemh({directory, "/", name, ".count.hex"}, count);
        $readmemh({directory, "/", name, ".hex"}, vectors);
        $display("%s: %0d vectors, latency %0d", name, count[0], dut.LATENCY);

        for (int cycle = 0; cycle < count[0] + dut.LATENCY - 1; cycle++) begin
            if (cycle < count[0]) begin
                {row_odd, sample_applied, gain_b, gain_a} = vectors[cycle][WIDTH-1:16];
            end
            @(posedge clk);
            #0.1;

            // Check the vector that has reached the output
            if (cycle >= dut.LATENCY - 1) begin
                expected = vectors[cycle - dut.LATENCY + 1][15:0];
                if (filtered !== expected) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("%s: vector %0d gives %0d, expected %0d", name, cycle - dut.LATENCY + 1,
                                 filtered, expected);
                    end
                end
            end
        end

        if (errors != 0) begin
            $fatal(1, "%s: FAIL, %0d of %0d vectors differ", name, errors, count[0]);
        end
        $display("%s: PASS, %0d vectors", name, count[0]);
        $finish;
    end

endmodule
