// Four-state bench that holds both resets from an unknown start and checks that no control output stays unknown.
`timescale 1ns/1ps
module xcheck_tb;

    localparam real CORE_PERIOD = 8.138;
    localparam real RING_PERIOD = 40.0;
    localparam real RESET_NS = 200.0;    // five ring cycles with both resets asserted
    localparam real SETTLE_NS = 400.0;   // ten ring cycles for the synchronizers and crossings
    localparam real WATCH_NS = 2000.0;

    reg core_clk;
    reg ring_clk;
    reg core_rst_n;
    reg ring_rst_n;

    wire [7:0]  scan_out;
    wire        feat_ready;
    wire        model_tready;
    wire        result_valid;
    wire [47:0] result_data;
    wire        ring_out_valid;
    wire [15:0] ring_out_data;

    draytonite dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out),
        .feat_valid(1'b0),
        .feat_ready(feat_ready),
        .feat_data(64'd0),
        .feat_first(1'b0),
        .feat_last(1'b0),
        .model_tvalid(1'b0),
        .model_tready(model_tready),
        .model_tdata(32'd0),
        .model_tuser(1'b0),
        .model_tlast(1'b0),
        .result_valid(result_valid),
        .result_ready(1'b1),
        .result_data(result_data),
        .ring_in_valid(1'b0),
        .ring_in_data(16'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data)
    );

    // CLOCKS
    // The ring clock starts a quarter period late, so that its edges never
    // line up with the core clock's.
    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_PERIOD / 4);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // CHECKS
    // Data outputs are judged only while their valid is high.
    reg     watching;
    integer errors;
    integer samples;

    task check_outputs;
        input [8*8-1:0] clock_name;
        begin
            samples = samples + 1;
            if ((^{feat_ready, model_tready, result_valid, ring_out_valid, scan_out}) === 1'bx) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("xcheck: %0t at %0s edge: feat_ready %b model_tready %b result_valid %b ring_out_valid %b scan_out %b",
                             $realtime, clock_name, feat_ready, model_tready, result_valid, ring_out_valid, scan_out);
            end
            if (result_valid === 1'b1 && (^result_data) === 1'bx) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("xcheck: %0t: result_valid with result_data %h", $realtime, result_data);
            end
            if (ring_out_valid === 1'b1 && (^ring_out_data) === 1'bx) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("xcheck: %0t: ring_out_valid with ring_out_data %h", $realtime, ring_out_data);
            end
        end
    endtask

    always @(negedge core_clk)
        if (watching)
            check_outputs("core");

    always @(negedge ring_clk)
        if (watching)
            check_outputs("ring");

    // SEQUENCE
    initial begin
        $timeformat(-9, 1, " ns", 0);
        watching = 1'b0;
        errors = 0;
        samples = 0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #(SETTLE_NS);
        watching = 1'b1;
        #(WATCH_NS);
        watching = 1'b0;
        if (samples == 0)
            $fatal(1, "XCHECK FAIL no samples taken");
        else if (errors == 0)
            $display("XCHECK PASS %0d samples from %0t", samples, $realtime - WATCH_NS);
        else
            $fatal(1, "XCHECK FAIL %0d unknown samples of %0d", errors, samples);
        $finish;
    end

endmodule
