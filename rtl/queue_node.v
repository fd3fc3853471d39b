// Event queue node

module queue_node (
    input  wire         clk,
    input  wire         reset,
    input  wire         soft_clear,
    input  wire         test_enable,

    input  wire [19:0]  probe_time,
    input  wire         decide,
    input  wire         target,
    input  wire         receive,
    input  wire [45:0]  new_entry,
    input  wire [45:0]  front_entry,

    input  wire         pop_start,
    input  wire         next_occupied,
    input  wire [45:0]  next_head,

    output wire         candidate_next,
    output reg          candidate,
    output wire         full,
    output wire         occupied,
    output wire         ripple_end,
    output reg  [45:0]  head_entry,
    output reg  [45:0]  tail_entry,

    input  wire         bist_select,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_compare,
    input  wire         bist_expect,
    input  wire         bist_clear,
    output wire         bist_fail
);

    wire clear;

    assign clear = reset | soft_clear;

    // Buffer state
    reg [4:0] head;
    reg [5:0] count;

    assign full     = count[5];
    assign occupied = (count != 6'd0);

    // Time compares. The sign of a 20-bit time difference is its two top
    // bits XOR the borrow of the low 19 bits. The borrow is found in 4-bit
    // groups, each giving its own borrow and whether a borrow from below
    // passes it. The group results are kept, because flat synthesis
    // otherwise maps each compare onto a 19-stage ripple chain.
    wire [19:0] probe_low;
    wire [19:0] tail_low;
    wire [19:0] carry_low;
    wire [19:0] read_low;

    (* keep *) wire [4:0] probe_group_less;
    (* keep *) wire [4:0] probe_group_pass;
    (* keep *) wire [4:0] step_group_less;
    (* keep *) wire [4:0] step_group_pass;

    wire [45:0] rdata;
    reg  [45:0] carry;

    assign probe_low = {1'b0, probe_time[18:0]};
    assign tail_low  = {1'b0, tail_entry[44:26]};
    assign carry_low = {1'b0, carry[44:26]};
    assign read_low  = {1'b0, rdata[44:26]};

    genvar g;

    generate
        for (g = 0; g < 5; g = g + 1) begin : time_group
            assign probe_group_less[g]  = (probe_low[4*g+3:4*g] < tail_low[4*g+3:4*g]);
            assign probe_group_pass[g]  = &(~probe_low[4*g+3:4*g] | tail_low[4*g+3:4*g]);
            assign step_group_less[g]   = (carry_low[4*g+3:4*g] < read_low[4*g+3:4*g]);
            assign step_group_pass[g]   = &(~carry_low[4*g+3:4*g] | read_low[4*g+3:4*g]);
        end
    endgenerate

    // Combine the groups, lowest first
    reg probe_borrow;
    reg step_borrow;

    integer group;

    always @* begin
        probe_borrow = 1'b0;
        step_borrow = 1'b0;
        for (group = 0; group < 5; group = group + 1) begin
            probe_borrow = probe_group_less[group] | (probe_group_pass[group] & probe_borrow);
            step_borrow = step_group_less[group] | (step_group_pass[group] & step_borrow);
        end
    end

    // Offer the node for the entry being placed, when its tail is later or
    // it has room. The count does not change between this compare and the
    // decide step, so the room is taken here and not in the decide step.
    wire probe_earlier;

    assign probe_earlier  = probe_time[19] ^ tail_entry[45] ^ probe_borrow;
    assign candidate_next = (probe_earlier & occupied) | ~full;

    always @(posedge clk) begin
        candidate <= candidate_next;
    end

    // Ripple state
    reg        rippling;
    reg        last_step;
    reg        shifting;
    reg        front_step;
    reg        front_written;
    reg [4:0]  cursor;
    reg [4:0]  remaining;
    reg        pushing;
    reg        tail_load;
    reg        head_load;

    wire [4:0] first_remaining;

    assign first_remaining = full ? 5'd31 : count[4:0];
    assign ripple_end      = rippling & last_step;

    // Ripple step. This is the tightest loop of the design, so the read word
    // goes through the time compare to the write enable and the carry select
    // and nowhere else. The slot is written only when the carried entry goes
    // in, and the write data comes straight from the carry register.
    wire carry_earlier;
    wire swap;

    assign carry_earlier = carry[45] ^ rdata[45] ^ step_borrow;
    assign swap          = rippling & (shifting | carry_earlier);

    wire [45:0] carry_hold;
    wire [45:0] carry_next;

    assign carry_hold = decide ? new_entry : carry;
    assign carry_next = swap ? rdata : carry_hold;

    always @(posedge clk) begin
        carry <= carry_next;
    end

    // Step control. Every node loads its step registers at the decide step
    // and only the target starts to ripple, so that the target select, which
    // comes from across the chain, reaches one flop and not the entry
    // registers. A node that does not ripple never uses what it loaded.
    always @(posedge clk) begin
        if (clear) begin
            rippling <= 1'b0;
            last_step <= 1'b0;
            shifting <= 1'b0;
            front_step <= 1'b0;
            front_written <= 1'b0;
        end else if (decide) begin
            rippling <= target;
            last_step <= (first_remaining == 5'd0);
            shifting <= ~occupied;
            front_step <= 1'b1;
            front_written <= 1'b0;
        end else if (rippling) begin
            rippling <= ~last_step;
            last_step <= (remaining == 5'd1);
            shifting <= shifting | swap | ((remaining == 5'd1) & ~full);
            front_step <= 1'b0;
            front_written <= front_step & swap & occupied;
        end else begin
            front_written <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (decide) begin
            cursor <= head;
            remaining <= first_remaining;
        end else if (rippling) begin
            cursor <= cursor + 5'd1;
            remaining <= remaining - 5'd1;
        end
    end

    // One-cycle operations
    always @(posedge clk) begin
        if (clear) begin
            pushing <= 1'b0;
            tail_load <= 1'b0;
            head_load <= 1'b0;
        end else begin
            pushing <= decide & receive;
            tail_load <= pushing & full;
            head_load <= pop_start & occupied;
        end
    end

    // Pointer and count
    always @(posedge clk) begin
        if (clear) begin
            head <= 5'd0;
            count <= 6'd0;
        end else if (ripple_end) begin
            count <= count + {5'd0, ~full};
        end else if (pushing) begin
            head <= head - 5'd1;
            count <= count + {5'd0, ~full};
        end else if (pop_start & occupied) begin
            head <= head + 5'd1;
            count <= count - {5'd0, ~next_occupied};
        end
    end

    // Head entry. An empty node takes the new entry at every decide step,
    // because its head is not used until it is written again or it is the
    // target.
    always @(posedge clk) begin
        if (decide & ~occupied) begin
            head_entry <= new_entry;
        end else if (front_written) begin
            head_entry <= new_entry;
        end else if (pushing) begin
            head_entry <= front_entry;
        end else if (head_load) begin
            head_entry <= rdata;
        end
    end

    // Tail entry
    always @(posedge clk) begin
        if (ripple_end) begin
            tail_entry <= carry;
        end else if (pushing & ~occupied) begin
            tail_entry <= front_entry;
        end else if (tail_load) begin
            tail_entry <= rdata;
        end else if (pop_start & next_occupied) begin
            tail_entry <= next_head;
        end
    end

    // Register file ports
    reg        read_enable;
    reg [4:0]  read_address;
    wire       write_enable;
    reg [4:0]  write_address;
    reg [45:0] write_data;

    always @* begin
        read_enable = 1'b0;
        read_address = head;
        if (rippling) begin
            read_enable = ~last_step;
            read_address = cursor + 5'd1;
        end else if (pushing) begin
            read_enable = full;
            read_address = head - 5'd2;
        end else if (pop_start) begin
            read_enable = occupied;
            read_address = head + 5'd1;
        end else if (decide) begin
            read_enable = occupied;
        end
    end

    // Keep the ripple write enable a plain OR, because swap arrives last
    wire pop_write;

    assign pop_write    = pop_start & next_occupied;
    assign write_enable = swap | pushing | pop_write;

    always @* begin
        write_address = cursor;
        write_data = carry;
        if (pushing) begin
            write_address = head - 5'd1;
            write_data = front_entry;
        end else if (pop_start) begin
            write_address = head;
            write_data = next_head;
        end
    end

    sram_queue u_sram (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .ren          (read_enable),
        .raddr        (read_address),
        .rdata        (rdata),
        .wen          (write_enable),
        .waddr        (write_address),
        .wdata        (write_data),
        .bist_select  (bist_select),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

endmodule
