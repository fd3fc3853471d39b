// Cell walker

module cell_walker (
    input  wire        clk,
    input  wire        reset,
    input  wire        soft_clear,
    input  wire        spec_squash,
    input  wire        spec_confirm,

    input  wire        walk_valid,
    output wire        walk_ready,
    input  wire [8:0]  walk_id,
    input  wire [8:0]  walk_cell,
    input  wire        walk_halo,
    input  wire        walk_tag,

    output wire        cell_read0,
    output wire [7:0]  cell_addr0,
    output wire        cell_read1,
    output wire [7:0]  cell_addr1,
    input  wire        cell_grant,
    input  wire [33:0] cell_rdata0,
    input  wire [33:0] cell_rdata1,

    output wire        item_valid,
    input  wire        item_ready,
    output wire        item_start,
    output wire [8:0]  item_i,
    output wire [8:0]  item_j,
    output wire        item_self,
    output wire        item_last,
    output wire        item_tag,
    output wire        item_halo_walk,

    output wire        walk_empty,
    output wire        walk_empty_tag,
    output wire        idle
);

    wire clear;

    assign clear = reset | soft_clear;

    // Walk FIFO
    reg [8:0] queue_id [0:7];
    reg [8:0] queue_cell [0:7];
    reg [7:0] queue_halo;
    reg [7:0] queue_tag;
    reg [7:0] queue_live;
    reg [2:0] queue_read;
    reg [2:0] queue_write;
    reg [3:0] queue_count;

    wire queue_push;
    wire queue_pop;
    wire head_live;
    wire head_tag;

    assign walk_ready = queue_count != 4'd8;
    assign queue_push = walk_valid & walk_ready & ~(walk_tag & spec_squash);
    assign head_tag   = queue_tag[queue_read] & ~spec_confirm;
    assign head_live  = queue_live[queue_read] & ~(queue_tag[queue_read] & spec_squash);

    integer k;

    always @(posedge clk) begin
        if (clear) begin
            queue_tag <= 8'b0;
            queue_live <= 8'b0;
            queue_read <= 3'd0;
            queue_write <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (spec_squash && queue_tag[k])
                    queue_live[k] <= 1'b0;
                if (spec_confirm)
                    queue_tag[k] <= 1'b0;
            end
            if (queue_push) begin
                queue_live[queue_write] <= 1'b1;
                queue_tag[queue_write] <= walk_tag & ~spec_confirm;
                queue_write <= queue_write + 3'd1;
            end
            if (queue_pop)
                queue_read <= queue_read + 3'd1;
            if (queue_push && !queue_pop)
                queue_count <= queue_count + 4'd1;
            else if (queue_pop && !queue_push)
                queue_count <= queue_count - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (queue_push) begin
            queue_id[queue_write] <= walk_id;
            queue_cell[queue_write] <= walk_cell;
            queue_halo[queue_write] <= walk_halo;
        end
    end

    // Current walk
    reg       active;
    reg [8:0] current_id;
    reg [2:0] current_x;
    reg [2:0] current_y;
    reg [2:0] current_z;
    reg       current_halo;
    reg       current_tag;
    reg       start_pending;
    reg       self_pending;
    reg [3:0] step;

    wire kill;
    wire load_walk;

    assign kill      = active & current_tag & spec_squash;
    assign queue_pop = ~active & (queue_count != 4'd0);
    assign load_walk = queue_pop & head_live;

    // Locate the two neighbour cells of this step
    wire [4:0] first_index;
    wire [4:0] second_index;
    wire [8:0] first_cell;
    wire [8:0] second_cell;
    wire       first_present;
    wire       second_present;

    assign first_index  = {step, 1'b0};
    assign second_index = {step, 1'b1};

    walker_neighbour u_first (
        .x        (current_x),
        .y        (current_y),
        .z        (current_z),
        .index    (first_index),
        .halo     (current_halo),
        .location (first_cell),
        .present  (first_present)
    );

    walker_neighbour u_second (
        .x        (current_x),
        .y        (current_y),
        .z        (current_z),
        .index    (second_index),
        .halo     (current_halo),
        .location (second_cell),
        .present  (second_present)
    );

    // Issue the reads while the step buffer has room for their words
    reg  [2:0] buffer_count;
    reg        inflight;
    reg        inflight_first;
    reg        inflight_second;
    reg        inflight_bank;

    wire       steps_left;
    wire       room;
    wire       issue;
    wire       read_first;
    wire       read_second;
    wire       read_any;
    wire       first_bank;
    wire       advance;

    assign steps_left  = step != 4'd14;
    assign room        = ({1'b0, buffer_count} + {3'b0, inflight}) <= 4'd3;
    assign issue       = active & steps_left & room & ~kill;
    assign read_first  = issue & first_present;
    assign read_second = issue & second_present & (step != 4'd13);
    assign read_any    = read_first | read_second;
    assign advance     = issue & (~read_any | cell_grant);

    // The neighbour order alternates parity, so the two words of a step sit in different banks
    assign first_bank = first_cell[6] ^ first_cell[3] ^ first_cell[0];

    assign cell_read0 = first_bank ? read_second : read_first;
    assign cell_read1 = first_bank ? read_first : read_second;
    assign cell_addr0 = first_bank ? second_cell[8:1] : first_cell[8:1];
    assign cell_addr1 = first_bank ? first_cell[8:1] : second_cell[8:1];

    always @(posedge clk) begin
        if (clear || kill) begin
            inflight <= 1'b0;
            inflight_first <= 1'b0;
            inflight_second <= 1'b0;
            inflight_bank <= 1'b0;
        end else begin
            inflight <= advance & read_any;
            inflight_first <= read_first;
            inflight_second <= read_second;
            inflight_bank <= first_bank;
        end
    end

    // Keep the slots of the returned words that name a partner
    wire [33:0] first_word;
    wire [33:0] second_word;
    wire [2:0]  first_mask;
    wire [2:0]  second_mask;
    wire [5:0]  arrival_mask;
    wire        arrival;

    assign first_word  = inflight_bank ? cell_rdata1 : cell_rdata0;
    assign second_word = inflight_bank ? cell_rdata0 : cell_rdata1;

    walker_slots u_first_slots (
        .word   (first_word),
        .read   (inflight_first),
        .walked (current_id),
        .mask   (first_mask)
    );

    walker_slots u_second_slots (
        .word   (second_word),
        .read   (inflight_second),
        .walked (current_id),
        .mask   (second_mask)
    );

    assign arrival_mask = {second_mask, first_mask};
    assign arrival      = inflight & ~kill & (arrival_mask != 6'b0);

    // Step buffer of four entries, each the partners of one step in walk order
    reg [5:0]  buffer_mask [0:3];
    reg [53:0] buffer_ids [0:3];
    reg [1:0]  buffer_read;
    reg [1:0]  buffer_write;
    reg [5:0]  head_used;

    wire        buffer_any;
    wire [5:0]  head_remaining;
    wire [5:0]  head_select;
    wire [5:0]  head_after;
    wire        head_more;
    wire [53:0] head_ids;
    wire [8:0]  slot_id;
    wire        reads_done;
    wire        slot_last;
    wire        slot_known;

    assign buffer_any     = buffer_count != 3'd0;
    assign head_remaining = buffer_mask[buffer_read] & ~head_used;
    assign head_select    = head_remaining & ~(head_remaining - 6'd1);
    assign head_after     = head_remaining & ~head_select;
    assign head_more      = head_after != 6'b0;
    assign head_ids       = buffer_ids[buffer_read];
    assign reads_done     = ~steps_left & ~inflight;
    assign slot_last      = ~head_more & (buffer_count == 3'd1);
    assign slot_known     = head_more | (buffer_count != 3'd1) | reads_done;

    assign slot_id = ({9{head_select[0]}} & head_ids[8:0])
                   | ({9{head_select[1]}} & head_ids[17:9])
                   | ({9{head_select[2]}} & head_ids[26:18])
                   | ({9{head_select[3]}} & head_ids[35:27])
                   | ({9{head_select[4]}} & head_ids[44:36])
                   | ({9{head_select[5]}} & head_ids[53:45]);

    // Choose the next item: start, self pair, then partners
    reg       output_valid;
    reg       output_start;
    reg [8:0] output_i;
    reg [8:0] output_j;
    reg       output_self;
    reg       output_last;
    reg       output_tag;
    reg       output_halo;

    wire candidate_start;
    wire candidate_self;
    wire candidate_slot;
    wire candidate_ready;
    wire candidate_last;
    wire output_free;
    wire emit;
    wire emit_data;
    wire emit_slot;
    wire walk_none;

    assign candidate_start = start_pending & (~current_halo | buffer_any);
    assign candidate_self  = ~start_pending & self_pending & (buffer_any | reads_done);
    assign candidate_slot  = ~start_pending & ~self_pending & buffer_any & slot_known;
    assign candidate_ready = candidate_start | candidate_self | candidate_slot;
    assign candidate_last  = candidate_self ? (~buffer_any & reads_done) : (candidate_slot & slot_last);

    assign output_free = ~output_valid | item_ready;
    assign emit_data   = active & candidate_ready & output_free;
    assign emit        = emit_data & ~kill;
    assign emit_slot   = emit & candidate_slot;

    // A halo walk that found no partner ends here with no item at all
    assign walk_none = active & ~kill & start_pending & current_halo & ~buffer_any & reads_done;

    wire buffer_pop;

    assign buffer_pop = emit_slot & ~head_more;

    always @(posedge clk) begin
        if (clear || kill) begin
            buffer_count <= 3'd0;
            buffer_read <= 2'd0;
            buffer_write <= 2'd0;
            head_used <= 6'b0;
        end else begin
            if (arrival)
                buffer_write <= buffer_write + 2'd1;
            if (buffer_pop) begin
                buffer_read <= buffer_read + 2'd1;
                head_used <= 6'b0;
            end else if (emit_slot) begin
                head_used <= head_used | head_select;
            end
            if (arrival && !buffer_pop)
                buffer_count <= buffer_count + 3'd1;
            else if (buffer_pop && !arrival)
                buffer_count <= buffer_count - 3'd1;
        end
    end

    // Write every returned step and advance only for one with partners, to keep the compare and squash off the enable
    wire arrival_write;

    assign arrival_write = inflight;

    always @(posedge clk) begin
        if (arrival_write) begin
            buffer_mask[buffer_write] <= arrival_mask;
            buffer_ids[buffer_write] <= {second_word[28:20], second_word[18:10], second_word[8:0], first_word[28:20], first_word[18:10], first_word[8:0]};
        end
    end

    // Walk sequencing
    always @(posedge clk) begin
        if (clear || kill) begin
            active <= 1'b0;
            current_tag <= 1'b0;
            start_pending <= 1'b0;
            self_pending <= 1'b0;
            step <= 4'd0;
        end else if (load_walk) begin
            active <= 1'b1;
            current_tag <= head_tag;
            start_pending <= 1'b1;
            self_pending <= ~queue_halo[queue_read];
            step <= 4'd0;
        end else begin
            if (spec_confirm)
                current_tag <= 1'b0;
            if (advance)
                step <= step + 4'd1;
            if (emit && candidate_start)
                start_pending <= 1'b0;
            if (emit && candidate_self)
                self_pending <= 1'b0;
            if ((emit && candidate_last) || walk_none)
                active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_walk) begin
            current_id <= queue_id[queue_read];
            current_x <= queue_cell[queue_read][8:6];
            current_y <= queue_cell[queue_read][5:3];
            current_z <= queue_cell[queue_read][2:0];
            current_halo <= queue_halo[queue_read];
        end
    end

    // Item register
    always @(posedge clk) begin
        if (clear) begin
            output_valid <= 1'b0;
            output_tag <= 1'b0;
        end else if (emit) begin
            output_valid <= 1'b1;
            output_tag <= current_tag & ~spec_confirm;
        end else begin
            if (item_ready || (output_tag && spec_squash))
                output_valid <= 1'b0;
            if (spec_confirm)
                output_tag <= 1'b0;
        end
    end

    // Load the item fields without the squash term, which would otherwise sit on a wide enable
    always @(posedge clk) begin
        if (emit_data) begin
            output_start <= candidate_start;
            output_i <= current_id;
            output_j <= candidate_slot ? slot_id : current_id;
            output_self <= candidate_self;
            output_last <= candidate_last;
            output_halo <= current_halo;
        end
    end

    assign item_valid     = output_valid;
    assign item_start     = output_start;
    assign item_i         = output_i;
    assign item_j         = output_j;
    assign item_self      = output_self;
    assign item_last      = output_last;
    assign item_tag       = output_tag;
    assign item_halo_walk = output_halo;

    // Empty-walk pulse
    reg empty_valid;
    reg empty_tag;

    always @(posedge clk) begin
        if (clear) begin
            empty_valid <= 1'b0;
            empty_tag <= 1'b0;
        end else begin
            empty_valid <= walk_none;
            empty_tag <= current_tag & ~spec_confirm;
        end
    end

    assign walk_empty     = empty_valid & ~(empty_tag & spec_squash);
    assign walk_empty_tag = empty_tag & ~spec_confirm;

    assign idle = (queue_count == 4'd0) & ~active & ~output_valid;

endmodule
