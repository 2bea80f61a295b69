// Best four words of an utterance, lowest score first.
module word_sorter (
    input  wire         clock,
    input  wire         test_enable,
    input  wire         clear,
    input  wire         insert,
    input  wire [31:0]  score,
    input  wire [13:0]  word,
    input  wire [15:0]  threshold,
    output wire [127:0] scores,
    output wire [55:0]  words
);

    // INSERT
    // Entries stay sorted, so a score below entry r is also below every later
    // entry. A score equal to an entry goes after it, which keeps stream order.
    wire         eligible = (score[31:16] <= threshold);
    wire [3:0]   below;
    wire [3:0]   below_previous = {below[2:0], 1'b0};
    wire [127:0] previous_scores = {scores[95:0], 32'd0};
    wire [55:0]  previous_words = {words[41:0], 14'd0};

    // ENTRY CLOCK
    wire entry_clock;

    clock_gate u_entry_gate (
        .clock(clock),
        .enable(clear | insert),
        .test_enable(test_enable),
        .gated_clock(entry_clock)
    );

    genvar rank;
    generate
        for (rank = 0; rank < 4; rank = rank + 1) begin : g_rank
            reg [31:0] entry_score;
            reg [13:0] entry_word;

            assign below[rank] = (score < entry_score);

            always @(posedge entry_clock) begin
                if (clear) begin
                    entry_score <= 32'hFFFFFFFF;
                    entry_word <= 14'h3FFF;
                end else if (insert && eligible && below[rank]) begin
                    entry_score <= below_previous[rank] ? previous_scores[32*rank +: 32] : score;
                    entry_word <= below_previous[rank] ? previous_words[14*rank +: 14] : word;
                end
            end

            assign scores[32*rank +: 32] = entry_score;
            assign words[14*rank +: 14] = entry_word;
        end
    endgenerate

endmodule
