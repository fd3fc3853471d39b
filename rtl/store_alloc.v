// Particle ID occupancy

module store_alloc (
    input  wire       clk,
    input  wire       reset,
    input  wire       alloc_req,
    output reg        alloc_done,
    output reg        alloc_ok,
    output reg  [8:0] alloc_id,
    input  wire       free_req,
    input  wire [8:0] free_id,
    output reg        free_id_taken,
    output reg  [9:0] particle_count
);

    reg [511:0] taken;

    // Queue a request that arrives while one is in progress
    reg       pending;
    reg [1:0] stage;

    wire start;

    assign start = (alloc_req | pending) & (stage == 2'd0);

    // Stage 1: lowest free bit in each group of 32
    reg [15:0] group_free;
    reg [4:0]  group_index [0:15];

    integer g;
    integer b;

    always @(posedge clk) begin
        for (g = 0; g < 16; g = g + 1) begin
            group_free[g] <= ~&taken[g * 32 +: 32];
            group_index[g] <= 5'd0;
            for (b = 31; b >= 0; b = b - 1)
                if (!taken[g * 32 + b])
                    group_index[g] <= b[4:0];
        end
    end

    // Stage 2: lowest group with a free bit
    reg       found;
    reg [8:0] found_id;

    integer h;

    always @* begin
        found = 1'b0;
        found_id = 9'd0;
        for (h = 15; h >= 0; h = h - 1) begin
            if (group_free[h]) begin
                found = 1'b1;
                found_id = {h[3:0], group_index[h]};
            end
        end
    end

    // Sequence the stages, taking the ID in the last one from registers
    wire take;

    assign take = (stage == 2'd3) & alloc_ok;

    always @(posedge clk) begin
        if (reset) begin
            pending <= 1'b0;
            stage <= 2'd0;
            alloc_done <= 1'b0;
            alloc_ok <= 1'b0;
            alloc_id <= 9'd0;
        end else begin
            alloc_done <= stage == 2'd3;
            if (alloc_req && !start)
                pending <= 1'b1;
            else if (start)
                pending <= 1'b0;
            if (start)
                stage <= 2'd1;
            else if (stage != 2'd0)
                stage <= stage + 2'd1;
            if (stage == 2'd2) begin
                alloc_ok <= found;
                alloc_id <= found_id;
            end
        end
    end

    // Look up the occupancy of the ID on the free port
    always @(posedge clk)
        free_id_taken <= taken[free_id];

    // Count a freed ID one cycle late, which keeps the ID decode off the counter
    reg freed;

    always @(posedge clk) begin
        if (reset) begin
            taken <= 512'b0;
            freed <= 1'b0;
            particle_count <= 10'd0;
        end else begin
            freed <= free_req & taken[free_id];
            if (free_req)
                taken[free_id] <= 1'b0;
            if (take)
                taken[alloc_id] <= 1'b1;
            if (take && !freed)
                particle_count <= particle_count + 10'd1;
            else if (!take && freed)
                particle_count <= particle_count - 10'd1;
        end
    end

endmodule
