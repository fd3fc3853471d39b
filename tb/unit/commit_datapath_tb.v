// Commit datapath testbench

`timescale 1ns / 1ps

module commit_datapath_tb;

    localparam MAX_VECTORS = 20000;

    reg clk;
    reg reset;

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    reg          start;
    reg          crossing;
    reg  [23:0]  event_time;
    reg          load_owner;
    reg          load_partner;
    reg  [127:0] read_state;
    reg  [31:0]  read_time;
    reg  [4:0]   window_log2;
    reg  [77:0]  core2_table;
    reg  [77:0]  well2_table;
    reg  [71:0]  depth_table;

    wire [127:0] owner_state;
    wire [31:0]  owner_time;
    wire [127:0] partner_state;
    wire [31:0]  partner_time;
    wire         done;
    wire [2:0]   kind;
    wire [127:0] new_owner_state;
    wire [31:0]  new_owner_time;
    wire [127:0] new_partner_state;
    wire [31:0]  new_partner_time;
    wire [3:0]   owner_epoch;
    wire [3:0]   partner_epoch;
    wire         owner_alias;
    wire         partner_alias;

    commit_datapath dut (
        .clk               (clk),
        .reset             (reset),
        .start             (start),
        .crossing          (crossing),
        .event_time        (event_time),
        .load_owner        (load_owner),
        .load_partner      (load_partner),
        .read_state        (read_state),
        .read_time         (read_time),
        .window_log2       (window_log2),
        .core2_table       (core2_table),
        .well2_table       (well2_table),
        .depth_table       (depth_table),
        .owner_state       (owner_state),
        .owner_time        (owner_time),
        .partner_state     (partner_state),
        .partner_time      (partner_time),
        .done              (done),
        .kind              (kind),
        .new_owner_state   (new_owner_state),
        .new_owner_time    (new_owner_time),
        .new_partner_state (new_partner_state),
        .new_partner_time  (new_partner_time),
        .owner_epoch       (owner_epoch),
        .partner_epoch     (partner_epoch),
        .owner_alias       (owner_alias),
        .partner_alias     (partner_alias)
    );

    reg [1023:0] vectors [0:MAX_VECTORS-1];
    reg [1023:0] line;
    reg [8*256-1:0] path;
    integer handle;
    integer count;
    integer errors;
    integer index;
    integer cycles;
    integer latency_max;

    // Fields of a line, least significant first
    wire [3:0]   want_alias_p   = line[3:0];
    wire [3:0]   want_alias_o   = line[7:4];
    wire [3:0]   want_kind      = line[11:8];
    wire [31:0]  want_time_p    = line[43:12];
    wire [127:0] want_state_p   = line[171:44];
    wire [31:0]  want_time_o    = line[203:172];
    wire [127:0] want_state_o   = line[331:204];
    wire [71:0]  line_depth     = line[403:332];
    wire [79:0]  line_well2     = line[483:404];
    wire [79:0]  line_core2     = line[563:484];
    wire [7:0]   line_window    = line[571:564];
    wire [3:0]   line_crossing  = line[575:572];
    wire [23:0]  line_time      = line[599:576];
    wire [31:0]  line_time_p    = line[631:600];
    wire [127:0] line_state_p   = line[759:632];
    wire [31:0]  line_time_o    = line[791:760];
    wire [127:0] line_state_o   = line[919:792];

    task run_vector;
        begin
            // Owner read with the head, then start with the owner's word, then the partner's word
            @(negedge clk);
            crossing    = line_crossing[0];
            event_time  = line_time;
            window_log2 = line_window[4:0];
            core2_table = line_core2[77:0];
            well2_table = line_well2[77:0];
            depth_table = line_depth;
            @(negedge clk);
            start        = 1'b1;
            load_owner   = 1'b1;
            read_state   = line_state_o;
            read_time    = line_time_o;
            @(negedge clk);
            start        = 1'b0;
            load_owner   = 1'b0;
            load_partner = 1'b1;
            read_state   = line_crossing[0] ? line_state_o : line_state_p;
            read_time    = line_crossing[0] ? line_time_o : line_time_p;
            @(negedge clk);
            load_partner = 1'b0;
            read_state   = {128{1'bx}};
            read_time    = {32{1'bx}};
            cycles = 3;
            while (!done && cycles < 60) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (cycles > latency_max)
                latency_max = cycles;

            // Compare
            if (new_owner_state !== want_state_o || new_owner_time !== want_time_o ||
                new_partner_state !== want_state_p || new_partner_time !== want_time_p ||
                kind !== want_kind[2:0] || owner_alias !== want_alias_o[0] || partner_alias !== want_alias_p[0]) begin
                errors = errors + 1;
                if (errors <= 5) begin
                    $display("commit_datapath_tb: vector %0d mismatch, kind %0d want %0d", index, kind, want_kind);
                    $display("  owner   %h %h want %h %h", new_owner_state, new_owner_time, want_state_o, want_time_o);
                    $display("  partner %h %h want %h %h", new_partner_state, new_partner_time, want_state_p, want_time_p);
                end
            end
        end
    endtask

    initial begin
        start        = 1'b0;
        crossing     = 1'b0;
        event_time   = 24'd0;
        load_owner   = 1'b0;
        load_partner = 1'b0;
        read_state   = 128'd0;
        read_time    = 32'd0;
        window_log2  = 5'd14;
        core2_table  = 78'd0;
        well2_table  = 78'd0;
        depth_table  = 72'd0;
        errors       = 0;
        latency_max  = 0;

        // Load the vectors; a missing file fails
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("commit_datapath_tb: FAIL, no +vectors given");
            $finish;
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("commit_datapath_tb: FAIL, cannot open %0s", path);
            $finish;
        end
        $fclose(handle);
        for (index = 0; index < MAX_VECTORS; index = index + 1)
            vectors[index] = {1024{1'bx}};
        $readmemh(path, vectors);
        count = 0;
        while (count < MAX_VECTORS && vectors[count][0] !== 1'bx)
            count = count + 1;
        $display("commit_datapath_tb: %0d vectors from %0s", count, path);

        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;

        for (index = 0; index < count; index = index + 1) begin
            line = vectors[index];
            run_vector;
            if (index % 500 == 499)
                $display("commit_datapath_tb: %0d vectors run, %0d errors", index + 1, errors);
        end

        $display("commit_datapath_tb: most cycles from the owner read to the result: %0d", latency_max);
        if (count == 0 || errors != 0)
            $display("commit_datapath_tb: FAIL, %0d of %0d vectors wrong", errors, count);
        else
            $display("commit_datapath_tb: PASS, %0d vectors", count);
        $finish;
    end

endmodule
