// Insert FIFO of the running minimum

module min_fifo (
    input  wire        clk,
    input  wire        reset,
    input  wire        spec_squash,
    input  wire        spec_confirm,

    input  wire        push,
    input  wire        push_tag,
    input  wire [45:0] push_entry,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [45:0] out_entry
);

    // Slot 0 is the head, and the slots are kept packed
    reg [45:0] slot_entry [0:3];
    reg [3:0]  slot_valid;
    reg [3:0]  slot_tag;

    // Hold a tagged head, and everything behind it, until confirm
    wire pop;

    assign out_valid = slot_valid[0] & ~slot_tag[0];
    assign out_entry = slot_entry[0];
    assign pop       = out_valid & out_ready;

    // Remove squashed entries one cycle late to keep the squash off the compaction muxes. A tagged entry is never offered, so the delay is not seen at the port.
    reg squash_late;

    always @(posedge clk) begin
        if (reset)
            squash_late <= 1'b0;
        else
            squash_late <= spec_squash;
    end

    // Find the slots that stay and their new places
    reg [3:0]  keep;
    reg [2:0]  rank [0:3];
    reg [2:0]  kept_count;
    reg        write;
    reg [3:0]  next_valid;
    reg [3:0]  next_tag;
    reg [45:0] next_entry [0:3];

    integer i;
    integer j;

    always @* begin
        for (i = 0; i < 4; i = i + 1)
            keep[i] = slot_valid[i] & ~(squash_late & slot_tag[i]);
        keep[0] = keep[0] & ~pop;

        kept_count = 3'd0;
        for (i = 0; i < 4; i = i + 1) begin
            rank[i] = kept_count;
            kept_count = kept_count + {2'b0, keep[i]};
        end

        // Drop a push that finds the FIFO full. The commit unit keeps at most four walks in flight, so this does not happen.
        write = push & (kept_count != 3'd4);

        for (j = 0; j < 4; j = j + 1) begin
            next_valid[j] = 1'b0;
            next_tag[j] = 1'b0;
            next_entry[j] = slot_entry[j];
            for (i = j; i < 4; i = i + 1) begin
                if (keep[i] && rank[i] == j[2:0]) begin
                    next_valid[j] = 1'b1;
                    next_tag[j] = slot_tag[i] & ~spec_confirm;
                    next_entry[j] = slot_entry[i];
                end
            end
            if (write && kept_count == j[2:0]) begin
                next_valid[j] = 1'b1;
                next_tag[j] = push_tag;
                next_entry[j] = push_entry;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_valid <= 4'b0;
            slot_tag <= 4'b0;
        end else begin
            slot_valid <= next_valid;
            slot_tag <= next_tag;
        end
    end

    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1)
            slot_entry[j] <= next_entry[j];
    end

endmodule
