// Commit timing monitors

`timescale 1ns/1ps

package commit_timing;

    bit      probe_bound = 1'b0;
    realtime period = 0.0;

    // Results
    integer  commits = 0;
    integer  commit_most = 0;
    integer  commit_most_since_clear = 0;
    integer  peeks = 0;
    integer  peek_most = 0;
    integer  span_most = 0;
    integer  span_most_since_clear = 0;
    integer  wait_most = 0;
    integer  wait_most_since_clear = 0;

    // Latest state word write of each particle ID at the bank pins
    realtime written_at [0:511] = '{default: -1.0};

    // Commit whose write-back is being timed
    bit      open = 1'b0;
    bit      open_run = 1'b0;
    bit      open_counted = 1'b0;
    realtime open_start = 0.0;
    realtime open_head = 0.0;
    integer  open_wait = 0;
    realtime open_edge = 0.0;
    integer  open_owner = 0;
    integer  open_partner = 0;
    bit      owner_waiting = 1'b0;
    bit      partner_waiting = 1'b0;
    realtime owner_end = 0.0;
    realtime partner_end = 0.0;

    // A write in the pop's own closing edge may come after the probe has
    // looked, so it still counts as the particle's last write
    function automatic void note_write(input integer id, input realtime at);
        written_at[id] = at;
        if (open && id == open_owner && (owner_waiting || at == open_edge)) begin
            owner_end = at;
            owner_waiting = 1'b0;
        end
        if (open && id == open_partner && (partner_waiting || at == open_edge)) begin
            partner_end = at;
            partner_waiting = 1'b0;
        end
    endfunction

    function automatic integer cycles(input realtime from, input realtime to);
        return $rtoi($floor((to - from) / period + 0.5));
    endfunction

endpackage

// Bound to each state bank macro
module state_write_monitor (
    input wire       port_clk,
    input wire       enable,
    input wire       write,
    input wire [7:0] address
);

    integer bank = -1;

    // Tell the bank from the instance name, which the flat netlist keeps
    initial begin
        string path;
        path = $sformatf("%m");
        for (int i = 0; i + 8 <= path.len(); i++) begin
            if (path.substr(i, i + 7) == "u_state0")
                bank = 0;
            if (path.substr(i, i + 7) == "u_state1")
                bank = 1;
        end
        if (bank < 0)
            $error("%m: no state bank named in the instance path");
    end

    // Note every write, by particle ID
    always @(posedge port_clk) begin
        if (bank >= 0 && enable === 1'b1 && write === 1'b1)
            commit_timing::note_write({23'd0, address, bank[0]}, $realtime);
    end

endmodule

// Bound to the commit unit, which only the RTL has
module commit_probe (
    input wire       clk,
    input wire       clear,
    input wire       counters_clear,
    input wire       run,
    input wire       commit_pop,
    input wire [8:0] owner_id,
    input wire [8:0] partner_id,
    input wire       sequencer_idle,
    input wire       datapath_start,
    input wire       datapath_done,
    input wire       walk_valid,
    input wire       walk_ready,
    input wire       walk_tag,
    input wire       ins_done,
    input wire       walker_empty,
    input wire       walker_empty_tag,
    input wire       min_empty,
    input wire       min_empty_tag,
    input wire       queue_idle,
    input wire       spec_confirm,
    input wire       spec_squash
);

    // Largest value of MAX_COMMIT_SPAN and MAX_DECISION_WAIT
    localparam integer REGISTER_TOP = 1023;

    realtime cycle_start = 0.0;
    realtime previous_start = 0.0;
    realtime head_start = 0.0;
    bit      idle_before = 1'b0;
    bit      peek_open = 1'b0;

    // Walks in flight, by tag, and the open peek's own walk requests
    integer  earlier_walks = 0;
    integer  own_walks = 0;
    integer  own_requests = 0;
    bit      requests_done = 1'b0;
    integer  held_cycles = 0;

    initial begin
        commit_timing::probe_bound = 1'b1;
    end

    // Sample each cycle at the edge that ends it
    always @(posedge clk) begin
        realtime edge_time;
        realtime last_write;
        integer span;
        integer commit_span;
        integer untagged_ends;
        integer tagged_ends;
        edge_time = $realtime;
        if (cycle_start > 0.0)
            commit_timing::period = edge_time - cycle_start;

        // Close a commit once the writes of both particles are known
        if (commit_timing::open && edge_time > commit_timing::open_edge
            && !commit_timing::owner_waiting && !commit_timing::partner_waiting) begin
            last_write = commit_timing::owner_end > commit_timing::partner_end ? commit_timing::owner_end : commit_timing::partner_end;
            span = commit_timing::cycles(commit_timing::open_start, last_write);
            commit_timing::commits = commit_timing::commits + 1;
            if (span > commit_timing::commit_most)
                commit_timing::commit_most = span;
            if (commit_timing::open_run && span > commit_timing::commit_most_since_clear)
                commit_timing::commit_most_since_clear = span;

            // Span from the head read to the same write, less the decision wait
            commit_span = commit_timing::cycles(commit_timing::open_head, last_write) - commit_timing::open_wait;
            if (commit_span > commit_timing::span_most)
                commit_timing::span_most = commit_span;
            if (commit_timing::open_wait > commit_timing::wait_most)
                commit_timing::wait_most = commit_timing::open_wait;
            if (commit_timing::open_counted && commit_span > commit_timing::span_most_since_clear)
                commit_timing::span_most_since_clear = commit_span > REGISTER_TOP ? REGISTER_TOP : commit_span;
            if (commit_timing::open_counted && commit_timing::open_wait > commit_timing::wait_most_since_clear)
                commit_timing::wait_most_since_clear = commit_timing::open_wait > REGISTER_TOP ? REGISTER_TOP : commit_timing::open_wait;
            commit_timing::open = 1'b0;
        end

        // Count a held decision: the peek has asked for its walks, and a
        // walk started before its head read has not inserted, or the queue
        // is still busy with an insert
        if (!clear && requests_done && (earlier_walks > 0 || !queue_idle))
            held_cycles = held_cycles + 1;

        // Drop what a reset or BIST cuts off
        if (clear) begin
            commit_timing::open = 1'b0;
            peek_open = 1'b0;
        end
        if (counters_clear) begin
            commit_timing::commit_most_since_clear = 0;
            commit_timing::span_most_since_clear = 0;
            commit_timing::wait_most_since_clear = 0;
        end

        // Start a peek. The datapath starts only in the cycle after the idle
        // cycle that takes the head entry, so that idle cycle is the head read.
        if (!clear && datapath_start) begin
            if (!idle_before)
                $error("%m: datapath start at %0t without the head read in the cycle before", $time);
            head_start = previous_start;
            peek_open = 1'b1;
            own_requests = 0;
            requests_done = 1'b0;
            held_cycles = 0;
        end else if (!clear && peek_open && datapath_done) begin
            span = commit_timing::cycles(head_start, cycle_start);
            commit_timing::peeks = commit_timing::peeks + 1;
            if (span > commit_timing::peek_most)
                commit_timing::peek_most = span;
            peek_open = 1'b0;
        end

        // Open a commit at its pop, with any write that its peek has made so far
        if (!clear && commit_pop) begin
            if (commit_timing::open)
                $error("%m: pop at %0t before the write-back of the pop at %0t was seen", $time, commit_timing::open_edge);
            commit_timing::open = 1'b1;
            commit_timing::open_run = run;
            commit_timing::open_counted = run && !counters_clear;
            commit_timing::open_start = cycle_start;
            commit_timing::open_head = head_start;
            commit_timing::open_wait = held_cycles;
            commit_timing::open_edge = edge_time;
            commit_timing::open_owner = owner_id;
            commit_timing::open_partner = partner_id;
            commit_timing::owner_waiting = commit_timing::written_at[owner_id] < head_start;
            commit_timing::partner_waiting = commit_timing::written_at[partner_id] < head_start;
            commit_timing::owner_end = commit_timing::written_at[owner_id];
            commit_timing::partner_end = commit_timing::written_at[partner_id];
        end

        // Follow the walks. A confirm makes the peek's own walks earlier
        // ones for the next peek, and a squash drops them.
        untagged_ends = ins_done + (walker_empty && !walker_empty_tag) + (min_empty && !min_empty_tag);
        tagged_ends = (walker_empty && walker_empty_tag) + (min_empty && min_empty_tag);
        earlier_walks = earlier_walks - untagged_ends;
        own_walks = own_walks - tagged_ends;
        if (walk_valid && walk_ready && walk_tag) begin
            own_walks = own_walks + 1;
            own_requests = own_requests + 1;
            if (own_requests == (owner_id == partner_id ? 1 : 2))
                requests_done = 1'b1;
        end else if (walk_valid && walk_ready) begin
            earlier_walks = earlier_walks + 1;
        end
        if (spec_confirm) begin
            earlier_walks = earlier_walks + own_walks;
            own_walks = 0;
        end else if (spec_squash) begin
            own_walks = 0;
        end
        if (commit_pop || spec_squash)
            requests_done = 1'b0;
        if (clear) begin
            earlier_walks = 0;
            own_walks = 0;
            requests_done = 1'b0;
        end
        if (earlier_walks < 0 || own_walks < 0)
            $error("%m: more walks ended than started at %0t", $time);

        idle_before = sequencer_idle;
        previous_start = cycle_start;
        cycle_start = edge_time;
    end

endmodule
