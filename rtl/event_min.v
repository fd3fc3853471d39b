// Running minimum of a walk

module event_min (
    input  wire        clk,
    input  wire        reset,
    input  wire        soft_clear,
    input  wire        spec_squash,
    input  wire        spec_confirm,
    input  wire [23:0] now,

    input  wire        res_valid,
    input  wire        res_event,
    input  wire [23:0] res_time,
    input  wire [8:0]  res_owner,
    input  wire [8:0]  res_partner,
    input  wire [3:0]  res_owner_counter,
    input  wire [3:0]  res_partner_counter,
    input  wire        res_shared,
    input  wire        res_last,
    input  wire        res_tag,

    output wire        ins_valid,
    input  wire        ins_ready,
    output wire [45:0] ins_entry,

    output wire        walk_empty,
    output wire        walk_empty_tag
);

    wire clear;

    assign clear = reset | soft_clear;

    // Filter the incoming result
    wire result_kept;
    wire result_event;
    wire result_tag;

    assign result_kept  = res_valid & ~(res_tag & spec_squash);
    assign result_event = result_kept & res_event;
    assign result_tag   = res_tag & ~spec_confirm;

    // Accumulator of the current walk
    reg        best_valid;
    reg        best_tag;
    reg [23:0] best_time;
    reg [8:0]  best_owner;
    reg [8:0]  best_partner;
    reg [3:0]  best_owner_counter;
    reg [3:0]  best_partner_counter;
    reg        best_shared;
    reg        best_tie;

    // Results arrive raised to now, so their times are the emitted ones. At
    // an equal time a shared candidate wins over a local one, and a second
    // shared candidate marks the tie. Take the equal time from the same
    // difference as the earlier time: with a comparator of its own, the
    // sign-off tool's rtl proof left points of this unit undecided and
    // failed.
    wire        best_kept;
    wire [23:0] time_difference;
    wire        result_earlier;
    wire        result_same_time;
    wire        shared_over_local;
    wire        take_result;
    wire        shared_tie;

    assign best_kept         = best_valid & ~(best_tag & spec_squash);
    assign time_difference   = res_time - best_time;
    assign result_earlier    = time_difference[23];
    assign result_same_time  = (time_difference == 24'd0);
    assign shared_over_local = result_same_time & res_shared & ~best_shared;
    assign take_result       = result_event & (~best_kept | result_earlier | shared_over_local);
    assign shared_tie        = result_event & best_kept & result_same_time & res_shared & best_shared;

    // Merge the result into the walk minimum
    wire        merged_valid;
    wire        merged_tag;
    wire [23:0] merged_time;
    wire [8:0]  merged_owner;
    wire [8:0]  merged_partner;
    wire [3:0]  merged_owner_counter;
    wire [3:0]  merged_partner_counter;
    wire        merged_shared;
    wire        merged_tie;

    assign merged_valid           = best_kept | result_event;
    assign merged_tag             = take_result ? result_tag : (best_tag & ~spec_confirm);
    assign merged_time            = take_result ? res_time : best_time;
    assign merged_owner           = take_result ? res_owner : best_owner;
    assign merged_partner         = take_result ? res_partner : best_partner;
    assign merged_owner_counter   = take_result ? res_owner_counter : best_owner_counter;
    assign merged_partner_counter = take_result ? res_partner_counter : best_partner_counter;
    assign merged_shared          = take_result ? res_shared : best_shared;
    assign merged_tie             = take_result ? 1'b0 : (best_tie | shared_tie);

    wire walk_ends;

    assign walk_ends = result_kept & res_last;

    always @(posedge clk) begin
        if (clear) begin
            best_valid <= 1'b0;
            best_tag <= 1'b0;
            best_tie <= 1'b0;
        end else if (walk_ends) begin
            best_valid <= 1'b0;
            best_tag <= 1'b0;
            best_tie <= 1'b0;
        end else begin
            best_valid <= merged_valid;
            best_tag <= merged_tag;
            best_tie <= merged_tie;
        end
    end

    always @(posedge clk) begin
        if (take_result) begin
            best_time <= res_time;
            best_owner <= res_owner;
            best_partner <= res_partner;
            best_owner_counter <= res_owner_counter;
            best_partner_counter <= res_partner_counter;
            best_shared <= res_shared;
        end
    end

    // Hold the finished walk for the clamp stage
    reg        final_valid;
    reg        final_tag;
    reg [23:0] final_time;
    reg [8:0]  final_owner;
    reg [8:0]  final_partner;
    reg [3:0]  final_owner_counter;
    reg [3:0]  final_partner_counter;
    reg        final_shared;
    reg        final_tie;
    reg        empty_valid;
    reg        empty_tag;

    always @(posedge clk) begin
        if (clear) begin
            final_valid <= 1'b0;
            final_tag <= 1'b0;
            empty_valid <= 1'b0;
            empty_tag <= 1'b0;
        end else begin
            final_valid <= walk_ends & merged_valid;
            final_tag <= merged_tag;
            empty_valid <= walk_ends & ~merged_valid;
            empty_tag <= result_tag;
        end
    end

    always @(posedge clk) begin
        if (res_valid && res_last) begin
            final_time <= merged_time;
            final_owner <= merged_owner;
            final_partner <= merged_partner;
            final_owner_counter <= merged_owner_counter;
            final_partner_counter <= merged_partner_counter;
            final_shared <= merged_shared;
            final_tie <= merged_tie;
        end
    end

    assign walk_empty     = empty_valid & ~(empty_tag & spec_squash);
    assign walk_empty_tag = empty_tag & ~spec_confirm;

    // Raise a time before now to now
    wire [23:0] now_difference;
    wire [23:0] clamped_time;
    wire        final_kept;
    wire [45:0] final_entry;

    assign now_difference = final_time - now;
    assign clamped_time   = now_difference[23] ? now : final_time;
    assign final_kept     = final_valid & ~(final_tag & spec_squash);
    assign final_entry    = {clamped_time[17:0], ~final_shared, final_tie, final_owner, final_partner, final_owner_counter, final_partner_counter};

    min_fifo u_fifo (
        .clk          (clk),
        .reset        (clear),
        .spec_squash  (spec_squash),
        .spec_confirm (spec_confirm),
        .push         (final_kept),
        .push_tag     (final_tag & ~spec_confirm),
        .push_entry   (final_entry),
        .out_valid    (ins_valid),
        .out_ready    (ins_ready),
        .out_entry    (ins_entry)
    );

endmodule
