// Four-phase request and acknowledge crossing for a word of held data.
module handshake_crossing #(
    parameter WIDTH = 16,
    parameter SETTLE_CYCLES = 2         // source cycles from a source reset to the first load
) (
    input  wire             test_enable,
    input  wire             source_clock,
    input  wire             source_reset_n,
    input  wire [WIDTH-1:0] source_data,
    output wire             source_load,        // source_data taken this cycle
    input  wire             destination_clock,
    input  wire             destination_reset_n,
    output reg  [WIDTH-1:0] destination_data,
    output reg              destination_update  // destination_data renewed this cycle
);

    localparam SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
    localparam [SETTLE_BITS-1:0] SETTLE_LAST = SETTLE_CYCLES;

    reg  [SETTLE_BITS-1:0] settle;
    reg             request;
    reg [WIDTH-1:0] held_data;
    wire            acknowledge_synced;
    reg             acknowledge;
    wire            request_synced;
    wire            capture;
    wire            hold_clock;
    wire            capture_clock;

    // SOURCE SIDE
    bit_synchronizer u_acknowledge_synchronizer (
        .clock    (source_clock),
        .reset_n  (source_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    // A source reset drops the request at once, but the destination may have
    // sampled it just before and capture the held data up to three of its
    // cycles later, and the acknowledge of that capture is still on its way
    // back. The first load after a source reset therefore waits
    // SETTLE_CYCLES source cycles, which must span four destination cycles.
    wire settled = (settle == SETTLE_LAST);

    always @(posedge source_clock or negedge source_reset_n) begin
        if (!source_reset_n) begin
            settle <= {SETTLE_BITS{1'b0}};
        end else if (!settled) begin
            settle <= settle + 1'b1;
        end
    end

    assign source_load = settled && !request && !acknowledge_synced;

    always @(posedge source_clock or negedge source_reset_n) begin
        if (!source_reset_n) begin
            request <= 1'b0;
        end else if (source_load) begin
            request <= 1'b1;
        end else if (acknowledge_synced) begin
            request <= 1'b0;
        end
    end

    // Held data has no reset, so a source reset never changes a word that
    // the destination may be capturing.
    clock_gate u_hold_gate (
        .clock       (source_clock),
        .enable      (source_load),
        .test_enable (test_enable),
        .gated_clock (hold_clock)
    );

    always @(posedge hold_clock) begin
        if (source_load) begin
            held_data <= source_data;
        end
    end

    // DESTINATION SIDE
    bit_synchronizer u_request_synchronizer (
        .clock    (destination_clock),
        .reset_n  (destination_reset_n),
        .data_in  (request),
        .data_out (request_synced)
    );

    assign capture = request_synced && !acknowledge;

    always @(posedge destination_clock or negedge destination_reset_n) begin
        if (!destination_reset_n) begin
            acknowledge <= 1'b0;
            destination_update <= 1'b0;
        end else begin
            acknowledge <= request_synced;
            destination_update <= capture;
        end
    end

    clock_gate u_capture_gate (
        .clock       (destination_clock),
        .enable      (capture | ~destination_reset_n),
        .test_enable (test_enable),
        .gated_clock (capture_clock)
    );

    always @(posedge capture_clock or negedge destination_reset_n) begin
        if (!destination_reset_n) begin
            destination_data <= {WIDTH{1'b0}};
        end else if (capture) begin
            destination_data <= held_data;
        end
    end

endmodule
