// Scan shift testbench

`timescale 1ns/1ps

module tb_scan_shift;

    reg         clock = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    wire        ring_out_valid;
    wire [31:0] ring_out_data;
    wire        mesh_in_ready;
    wire        mesh_out_valid;
    wire [127:0] mesh_out_data;

    // Both clocks from one tester source, shift mode held
    dmd_engine dut (
        .clk            (clock),
        .rst_n          (1'b1),
        .ring_clk       (clock),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (32'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .mesh_in_valid  (1'b0),
        .mesh_in_ready  (mesh_in_ready),
        .mesh_in_data   (128'd0),
        .mesh_out_valid (mesh_out_valid),
        .mesh_out_ready (1'b0),
        .mesh_out_data  (mesh_out_data),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .scan_enable    (1'b1),
        .test_mode      (1'b1)
    );

    always #5 clock = ~clock;

    // Traced chains: bit 31 inversion, bits 30:0 length
    reg [31:0] chains [0:15];
    reg [8*256-1:0] chain_file;
    integer lengths [0:15];
    integer longest;
    integer cycles;
    integer chain;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("scan: FAIL no +chains file");
            $display("SCAN FAIL");
            $finish;
        end
        for (chain = 0; chain < 16; chain = chain + 1)
            chains[chain] = 32'hxxxxxxxx;
        $readmemh(chain_file, chains);
        longest = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            if (^chains[chain] === 1'bx || chains[chain][30:0] == 0) begin
                $display("scan: FAIL no length for chain %0d in %0s", chain, chain_file);
                $display("SCAN FAIL");
                $finish;
            end
            lengths[chain] = chains[chain][30:0];
            if (lengths[chain] > longest)
                longest = lengths[chain];
        end
        // Fill the longest chain, then unload 64 more bits of every chain.
        // A second full pass would double the run time, because every
        // shift cycle moves all the combinational logic.
        cycles = longest + 64;
    end

    // Pseudo-random bit for each chain and shift cycle
    function pattern;
        input integer chain_index;
        input integer cycle;
        reg [31:0] mix;
        begin
            mix = cycle * 32'h9E3779B1 ^ chain_index * 32'h7F4A7C15;
            mix = mix ^ (mix >> 15);
            mix = mix * 32'h2C1B3C6D;
            pattern = mix[31] ^ mix[13];
        end
    endfunction

    // Shift and compare
    integer cycle;
    integer errors [0:15];
    integer compared [0:15];
    integer failed_chains;
    reg expected;

    initial begin
        #1;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            errors[chain] = 0;
            compared[chain] = 0;
        end
        $display("scan: shifting %0d cycles, longest chain %0d", cycles, longest);

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            if (cycle % 200 == 0 && cycle > 0) begin
                $display("scan: %0d of %0d cycles shifted", cycle, cycles);
                $fflush;
            end

            // Drive the bit for the coming edge
            for (chain = 0; chain < 16; chain = chain + 1)
                scan_in[chain] = pattern(chain, cycle);
            @(posedge clock);
            @(negedge clock);

            // Check the bit that entered length - 1 edges ago
            for (chain = 0; chain < 16; chain = chain + 1) begin
                if (cycle >= lengths[chain] - 1) begin
                    expected = pattern(chain, cycle - lengths[chain] + 1) ^ chains[chain][31];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        errors[chain] = errors[chain] + 1;
                        if (errors[chain] <= 3)
                            $display("scan: FAIL chain %0d after %0d edges shows %b, expected %b",
                                     chain, cycle + 1, scan_out[chain], expected);
                    end
                end
            end
        end

        failed_chains = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            $display("scan: chain %2d  length %5d  %5d bits compared  %5d wrong",
                     chain, lengths[chain], compared[chain], errors[chain]);
            if (errors[chain] != 0 || compared[chain] == 0)
                failed_chains = failed_chains + 1;
        end
        if (failed_chains == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
