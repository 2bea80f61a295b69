// Four-phase request and acknowledge crossing for a word of held data.
module handshake_crossing #(
    parameter WIDTH = 16,
    parameter SOURCE_SETTLE_CYCLES = 2,        // source cycles from a source reset to the first load
    parameter DESTINATION_SETTLE_CYCLES = 2    // destination cycles from a destination reset to the first capture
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

    localparam SOURCE_BITS = $clog2(SOURCE_SETTLE_CYCLES + 1);
    localparam DESTINATION_BITS = $clog2(DESTINATION_SETTLE_CYCLES + 1);
    localparam [SOURCE_BITS-1:0] SOURCE_LAST = SOURCE_SETTLE_CYCLES;
    localparam [DESTINATION_BITS-1:0] DESTINATION_LAST = DESTINATION_SETTLE_CYCLES;

    reg  [SOURCE_BITS-1:0] settle;
    reg  [DESTINATION_BITS-1:0] destination_settle;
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
    // SOURCE_SETTLE_CYCLES, which must span four destination cycles.
    wire settled = (settle == SOURCE_LAST);

    always @(posedge source_clock or negedge source_reset_n) begin
        if (!source_reset_n) begin
            settle <= {SOURCE_BITS{1'b0}};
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

    // A destination reset clears the acknowledge, while the source may
    // already have seen it and still drop its request. Were the request
    // taken again at once, the source would see a second acknowledge for its
    // next word. No capture or acknowledge follows a destination reset for
    // DESTINATION_SETTLE_CYCLES, which must span three cycles of each side,
    // so that such a drop is seen first.
    wire destination_settled = (destination_settle == DESTINATION_LAST);
    wire request_seen = request_synced && destination_settled;

    always @(posedge destination_clock or negedge destination_reset_n) begin
        if (!destination_reset_n) begin
            destination_settle <= {DESTINATION_BITS{1'b0}};
        end else if (!destination_settled) begin
            destination_settle <= destination_settle + 1'b1;
        end
    end

    assign capture = request_seen && !acknowledge;

    always @(posedge destination_clock or negedge destination_reset_n) begin
        if (!destination_reset_n) begin
            acknowledge <= 1'b0;
            destination_update <= 1'b0;
        end else begin
            acknowledge <= request_seen;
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
