// Shift bench that flushes a pseudo-random pattern through every scan chain of a stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

    localparam CHAINS = 8;
    localparam DEPTH = 4096;             // longest chain plus the flush
    localparam FLUSH = 256;              // bits compared beyond each chain's length
    localparam real PERIOD = 40.0;       // shift clock on the core pin (ns)

    reg        core_clk;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;

    wire        feat_ready;
    wire        model_tready;
    wire        result_valid;
    wire [47:0] result_data;
    wire        ring_out_valid;
    wire [15:0] ring_out_data;

    draytonite dut (
        .core_clk(core_clk),
        .core_rst_n(1'b1),
        .ring_clk(1'b0),
        .ring_rst_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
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
        .result_ready(1'b0),
        .result_data(result_data),
        .ring_in_valid(1'b0),
        .ring_in_data(16'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data)
    );

    // CHAIN FILE
    // One line per chain element: chain, position, instance, kind. Lockup
    // latches pass the bit within the same cycle, so only flops add length.
    reg [8*1024-1:0] chain_file;
    reg [8*4096-1:0] line;
    reg [8*4096-1:0] instance_name;
    reg [8*16-1:0]   kind;
    integer          length [0:CHAINS-1];
    integer          file;
    integer          fields;
    integer          chain;
    integer          position;
    integer          longest;
    integer          total;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $fatal(1, "SCAN FAIL no +chains=FILE");
            $finish;
        end
        file = $fopen(chain_file, "r");
        if (file == 0) begin
            $fatal(1, "SCAN FAIL cannot open %0s", chain_file);
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            length[chain] = 0;
        while (!$feof(file)) begin
            line = 0;
            fields = $fgets(line, file);
            if (fields > 0 && line[8*fields-1 -: 8] != "#") begin
                fields = $sscanf(line, "%d %d %s %s", chain, position, instance_name, kind);
                if (fields == 4 && chain >= 0 && chain < CHAINS) begin
                    if (kind == "flop")
                        length[chain] = length[chain] + 1;
                    else if (kind != "lockup") begin
                        $fatal(1, "SCAN FAIL unknown kind in line: %0s", line);
                        $finish;
                    end
                end else if (fields > 0) begin
                    $fatal(1, "SCAN FAIL unparsed line: %0s", line);
                    $finish;
                end
            end
        end
        $fclose(file);
    end

    // PATTERN
    // Each chain gets its own 31-bit LFSR, so that a bit crossing between
    // chains shows as a mismatch.
    reg     sent [0:CHAINS-1][0:DEPTH-1];
    reg [30:0] lfsr [0:CHAINS-1];
    integer cycle;
    integer index;
    integer errors;
    integer compared [0:CHAINS-1];
    integer seed;

    initial begin
        core_clk = 1'b0;
        scan_in = 8'd0;
        errors = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (index = 0; index < CHAINS; index = index + 1) begin
            lfsr[index] = 31'h2545f491 ^ (seed * 31'h01000193) ^ (index * 31'h00f00f01);
            if (lfsr[index] == 31'd0)
                lfsr[index] = 31'd1;
            compared[index] = 0;
        end

        #1;
        longest = 0;
        total = 0;
        for (index = 0; index < CHAINS; index = index + 1) begin
            total = total + length[index];
            if (length[index] == 0) begin
                $fatal(1, "SCAN FAIL chain %0d has no flops in %0s", index, chain_file);
                $finish;
            end
            if (length[index] > longest)
                longest = length[index];
        end
        if (longest + FLUSH > DEPTH) begin
            $fatal(1, "SCAN FAIL chain of %0d flops is longer than the bench's depth", longest);
            $finish;
        end
        $display("scan: %0d flops in %0d chains, the longest %0d", total, CHAINS, longest);

        // SHIFT
        // Inputs change and outputs are sampled on the falling edge, half a
        // cycle from the rising edge that shifts.
        for (cycle = 0; cycle < longest + FLUSH; cycle = cycle + 1) begin
            for (index = 0; index < CHAINS; index = index + 1) begin
                if (cycle >= length[index] && cycle < length[index] + FLUSH) begin
                    compared[index] = compared[index] + 1;
                    if (scan_out[index] !== sent[index][cycle - length[index]]) begin
                        errors = errors + 1;
                        if (errors <= 20)
                            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", index, cycle,
                                     scan_out[index], sent[index][cycle - length[index]]);
                    end
                end
                sent[index][cycle] = lfsr[index][0];
                scan_in[index] = lfsr[index][0];
                lfsr[index] = {lfsr[index][29:0], lfsr[index][30] ^ lfsr[index][27]};
            end
            #(PERIOD / 2) core_clk = 1'b1;
            #(PERIOD / 2) core_clk = 1'b0;
        end

        for (index = 0; index < CHAINS; index = index + 1) begin
            $display("scan: chain %0d length %0d, %0d bits compared", index, length[index], compared[index]);
            if (compared[index] != FLUSH)
                errors = errors + 1;
        end
        if (errors == 0)
            $display("SCAN PASS");
        else
            $fatal(1, "SCAN FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
