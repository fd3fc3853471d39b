// Engine driver for commit unit debugging

`timescale 1ns / 1ps

module commit_top_tb;

    localparam MAX_FLITS  = 4096;
    localparam MAX_CYCLES = 200000;

    reg clk;
    reg rst_n;
    reg ring_clk;
    reg ring_rst_n;

    initial clk = 1'b0;
    always #0.5555 clk = ~clk;

    initial ring_clk = 1'b0;
    always #5 ring_clk = ~ring_clk;

    reg          ring_in_valid;
    reg  [31:0]  ring_in_data;
    wire         ring_out_valid;
    wire [31:0]  ring_out_data;
    reg          mesh_in_valid;
    wire         mesh_in_ready;
    reg  [127:0] mesh_in_data;
    wire         mesh_out_valid;
    reg          mesh_out_ready;
    wire [127:0] mesh_out_data;
    wire [15:0]  scan_out;

    dmd_engine dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .mesh_in_valid  (mesh_in_valid),
        .mesh_in_ready  (mesh_in_ready),
        .mesh_in_data   (mesh_in_data),
        .mesh_out_valid (mesh_out_valid),
        .mesh_out_ready (mesh_out_ready),
        .mesh_out_data  (mesh_out_data),
        .scan_in        (16'd0),
        .scan_out       (scan_out),
        .scan_enable    (1'b0),
        .test_mode      (1'b0)
    );

    // Case files
    reg [31:0]  meta       [0:7];
    reg [23:0]  cfg_words  [0:255];
    reg [127:0] load_flits [0:MAX_FLITS-1];
    reg [127:0] run_flits  [0:MAX_FLITS-1];
    reg [127:0] want_flits [0:MAX_FLITS-1];
    reg [8*256-1:0] prefix;
    integer errors;
    integer cycle;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Outbound flits, all kept
    reg [127:0] out_flits [0:MAX_FLITS-1];
    integer out_count;

    always @(posedge clk) begin
        if (mesh_out_valid && mesh_out_ready) begin
            out_flits[out_count] <= mesh_out_data;
            out_count <= out_count + 1;
            $display("commit_top_tb: %0d out op %0d id %0d time %0d", cycle, mesh_out_data[127:124], mesh_out_data[123:115], mesh_out_data[114:91]);
        end
    end

    // Commit sequencer trace with +trace
    reg trace;
    reg [5:0] last_state;

    initial trace = $test$plusargs("trace");

    always @(posedge clk) begin
        if (trace && dut.u_commit.state != last_state)
            $display("commit_top_tb: %0d commit state %0d head %0d %h walks %0d/%0d", cycle, dut.u_commit.state,
                     dut.head_valid, dut.head_entry, dut.u_commit.untagged_walks, dut.u_commit.tagged_walks);
        last_state <= dut.u_commit.state;
    end

    // Ring responses
    reg [15:0] ring_rdata;

    always @(posedge ring_clk) begin
        if (ring_out_valid && ring_out_data[31:30] == 2'd3 && ring_out_data[23:16] == 8'h02)
            ring_rdata <= ring_out_data[15:0];
    end

    task ring_word;
        input [1:0]  command;
        input [7:0]  address;
        input [15:0] data;
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = {command, 6'd0, address, data};
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = 32'd0;
            repeat (6) @(negedge ring_clk);
        end
    endtask

    task core_write;
        input [7:0]  address;
        input [15:0] data;
        begin
            ring_word(2'd1, 8'h03, {8'd0, address});
            ring_word(2'd1, 8'h04, data);
        end
    endtask

    task core_read;
        input  [7:0]  address;
        output [15:0] data;
        begin
            ring_word(2'd1, 8'h01, {8'd0, address});
            ring_word(2'd2, 8'h02, 16'd0);
            repeat (2) @(negedge ring_clk);
            data = ring_rdata;
        end
    endtask

    task core_read32;
        input  [7:0]  address;
        output [31:0] data;
        reg    [15:0] low;
        reg    [15:0] high;
        begin
            core_read(address, low);
            core_read(address + 8'd1, high);
            data = {high, low};
        end
    endtask

    task send_flit;
        input [127:0] flit;
        begin
            @(negedge clk);
            mesh_in_valid = 1'b1;
            mesh_in_data  = flit;
            @(posedge clk);
            while (!mesh_in_ready)
                @(posedge clk);
            @(negedge clk);
            mesh_in_valid = 1'b0;
        end
    endtask

    function has_payload;
        input [3:0] op;
        begin
            has_payload = (op == 4'd1) || (op == 4'd2) || (op == 4'd3);
        end
    endfunction

    function out_payload;
        input [3:0] op;
        begin
            out_payload = (op == 4'd2) || (op == 4'd3) || (op == 4'd4);
        end
    endfunction

    // Count outbound messages of one kind from a flit index on
    function integer count_messages;
        input [3:0] op;
        input integer from;
        integer index;
        begin
            count_messages = 0;
            index = from;
            while (index < out_count) begin
                if (out_flits[index][127:124] == op)
                    count_messages = count_messages + 1;
                index = index + (out_payload(out_flits[index][127:124]) ? 2 : 1);
            end
        end
    endfunction

    integer index;
    integer from;
    integer answers;
    integer waited;
    reg [31:0] value;
    reg [15:0] value16;
    reg [127:0] head;
    reg [127:0] read_flit;
    reg [23:0] head_time;

    initial begin
        ring_in_valid  = 1'b0;
        ring_in_data   = 32'd0;
        mesh_in_valid  = 1'b0;
        mesh_in_data   = 128'd0;
        mesh_out_ready = 1'b1;
        out_count      = 0;
        errors         = 0;
        cycle          = 0;

        if (!$value$plusargs("case=%s", prefix)) begin
            $display("commit_top_tb: FAIL, no +case given");
            $finish;
        end
        for (index = 0; index < 8; index = index + 1)
            meta[index] = 32'hxxxxxxxx;
        $readmemh({prefix, ".meta.hex"}, meta);
        if (meta[0] === 32'hxxxxxxxx) begin
            $display("commit_top_tb: FAIL, no case %0s", prefix);
            $finish;
        end
        if (meta[0] != 0)
            $readmemh({prefix, ".cfg.hex"}, cfg_words, 0, meta[0] - 1);
        if (meta[1] != 0)
            $readmemh({prefix, ".load.hex"}, load_flits, 0, meta[1] - 1);
        if (meta[2] != 0)
            $readmemh({prefix, ".run.hex"}, run_flits, 0, meta[2] - 1);
        if (meta[3] != 0)
            $readmemh({prefix, ".expect.hex"}, want_flits, 0, meta[3] - 1);
        $display("commit_top_tb: case %0s, %0d cfg, %0d load, %0d run, %0d expect flits", prefix, meta[0], meta[1], meta[2], meta[3]);

        // Reset both domains
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (40) @(negedge clk);
        repeat (4) @(negedge ring_clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;

        // Zero the time words with +zero_time, because the reference model
        // starts every counter at 0 and the store clears only the cell lists
        if ($test$plusargs("zero_time")) begin
            for (index = 0; index < 256; index = index + 1) begin
                dut.u_store.u_time0.u_macro.mem[index] = 32'd0;
                dut.u_store.u_time1.u_macro.mem[index] = 32'd0;
            end
        end

        // Wait for the cell lists to clear
        value16 = 16'd0;
        while (!value16[0])
            core_read(8'h02, value16);
        $display("commit_top_tb: %0d init done", cycle);

        // Configure
        for (index = 0; index < meta[0]; index = index + 1)
            core_write(cfg_words[index][23:16], cfg_words[index][15:0]);
        $display("commit_top_tb: %0d configured", cycle);

        // Load and wait for every ID_ASSIGNED
        for (index = 0; index < meta[1]; index = index + 1)
            send_flit(load_flits[index]);
        waited = 0;
        while (count_messages(4'd1, 0) < meta[6] && waited < 20000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        $display("commit_top_tb: %0d loaded, %0d ID_ASSIGNED", cycle, count_messages(4'd1, 0));

        // Run
        from = out_count;
        core_write(8'h00, 16'd1);
        for (index = 0; index < meta[2]; index = index + 1) begin
            if (run_flits[index][127:124] == 4'd0) begin
                value = 32'd0;
                while (value < run_flits[index][31:0])
                    core_read32(8'h20, value);
            end else begin
                send_flit(run_flits[index]);
            end
        end
        $display("commit_top_tb: %0d run flits sent", cycle);

        waited = 0;
        while (count_messages(4'd5, from) == 0 && waited < MAX_CYCLES) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (count_messages(4'd5, from) == 0) begin
            $display("commit_top_tb: FAIL, no HEAD_TIME");
            errors = errors + 1;
        end
        head_time = 24'd0;
        for (index = from; index < out_count; index = index + 1)
            if (out_flits[index][127:124] == 4'd5)
                head_time = out_flits[index][114:91];
        $display("commit_top_tb: %0d HEAD_TIME %0d, want %0d", cycle, head_time, meta[5]);
        if (head_time != meta[5][23:0])
            errors = errors + 1;

        // Counters
        core_write(8'h00, 16'd0);
        core_read32(8'h20, value);
        $display("commit_top_tb: EVENTS %0d, want %0d", value, meta[4]);
        if (value != meta[4])
            errors = errors + 1;
        core_read(8'h03, value16);
        $display("commit_top_tb: ERRORS %0d, want %0d", value16, meta[7]);
        if (value16 != meta[7][15:0])
            errors = errors + 1;
        core_read32(8'h24, value);
        $display("commit_top_tb: CYCLES %0d", value);
        core_read32(8'h26, value);
        $display("commit_top_tb: WALKS %0d", value);
        core_read32(8'h22, value);
        $display("commit_top_tb: PAIRS %0d", value);
        core_read(8'h28, value16);
        $display("commit_top_tb: SQUASHES %0d", value16);
        core_read(8'h29, value16);
        $display("commit_top_tb: STALE_DROPS %0d", value16);
        core_read(8'h2A, value16);
        $display("commit_top_tb: MAX_COMMIT_LATENCY %0d", value16);

        // Read every expected particle back
        index = 0;
        answers = 0;
        while (index < meta[3]) begin
            head = want_flits[index];
            from = out_count;
            send_flit({4'd6, head[123:115], 115'd0});
            waited = 0;
            while (out_count < from + 2 && waited < 10000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            read_flit = out_flits[from];
            if (read_flit !== head || out_flits[from + 1] !== want_flits[index + 1]) begin
                errors = errors + 1;
                $display("commit_top_tb: ID %0d differs", head[123:115]);
                $display("  got  %h %h", read_flit, out_flits[from + 1]);
                $display("  want %h %h", head, want_flits[index + 1]);
            end
            answers = answers + 1;
            index = index + 2;
        end
        $display("commit_top_tb: %0d particles read back", answers);

        if (errors == 0)
            $display("commit_top_tb: PASS %0s", prefix);
        else
            $display("commit_top_tb: FAIL %0s, %0d errors", prefix, errors);
        $finish;
    end

endmodule
