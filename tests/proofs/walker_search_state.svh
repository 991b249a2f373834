// Register state of the walker proof

// Take the same state in both designs after the first edge, and require it where the design uses it
`define SAME_WALKER(name, apart) \
    always @* begin \
        if (start) \
            assume(walker_design.name == walker_mutant.name); \
        if (checking && !clk && !(apart)) \
            assert(walker_design.name == walker_mutant.name); \
    end

`define SAME_MAP(name, apart) \
    always @* begin \
        if (start) \
            assume(map_design.name == map_mutant.name); \
        if (checking && !clk && !(apart)) \
            assert(map_design.name == map_mutant.name); \
    end

// Walker states and level map steps
localparam [3:0] WALKER_IDLE = 4'd0;
localparam [3:0] WALKER_START = 4'd1;
localparam [3:0] WALKER_SELECT = 4'd2;
localparam [3:0] WALKER_SEARCH = 4'd3;
localparam [3:0] WALKER_PASS_END = 4'd9;
localparam [1:0] MAP_IDLE = 2'd0;
localparam [1:0] MAP_BIT = 2'd2;

wire [3:0] state = walker_design.state;
wire [1:0] step = map_design.step;

// The level and the search position are loaded again before they are used
wire level_unused = state == WALKER_IDLE || state == WALKER_START || state == WALKER_SELECT
    || state == WALKER_SEARCH || state == WALKER_PASS_END;
wire position_unused = state == WALKER_IDLE || state == WALKER_START || state == WALKER_PASS_END;

// Registers that the mutant sets apart; none by default
`ifdef WALKER_TAKE_FOUND
`define LEVEL_APART level_unused
`define POSITION_APART position_unused
`define MAP_APART 1'b1
`else
`define LEVEL_APART 1'b0
`define POSITION_APART 1'b0
`define MAP_APART 1'b0
`endif

`SAME_WALKER(state, 1'b0)
`SAME_WALKER(level_index, `LEVEL_APART)
`SAME_WALKER(search_position, `POSITION_APART)
`SAME_WALKER(cursor, 1'b0)
`SAME_WALKER(changed, 1'b0)
`SAME_WALKER(end_stamp, 1'b0)
`SAME_WALKER(image_valid, 1'b0)
`SAME_WALKER(image_message, 1'b0)
`SAME_WALKER(image_stamp, 1'b0)
`SAME_WALKER(count_level, 1'b0)
`SAME_WALKER(count_pass, 1'b0)

// The level map loads the search position in every idle step, and uses it only while it searches
`SAME_MAP(level_bits, 1'b0)
`SAME_MAP(group_any, 1'b0)
`SAME_MAP(step, 1'b0)
`SAME_MAP(bit_step, 1'b0)
`SAME_MAP(bit_step_copy, 1'b0)
`SAME_MAP(found_valid, 1'b0)
`SAME_MAP(found, 1'b0)
`SAME_MAP(position, `MAP_APART && step == MAP_IDLE)
`SAME_MAP(group_mask, `MAP_APART && step == MAP_IDLE)
`SAME_MAP(position_group, `MAP_APART && step == MAP_IDLE)
`SAME_MAP(group_select, `MAP_APART && step != MAP_BIT)
`SAME_MAP(after_mask, `MAP_APART && step != MAP_BIT)
`SAME_MAP(same_group, `MAP_APART && step != MAP_BIT)
`SAME_MAP(found_index, `MAP_APART && !(map_design.found_valid && map_design.found))

always @* begin
    if (start)
        assume(collision_design.count_collision == collision_mutant.count_collision);
    if (checking && !clk)
        assert(collision_design.count_collision == collision_mutant.count_collision);
end

// Handshake between the walker and the level map, which the inductive step needs
always @* begin
    if (checking && !clk) begin
        if (step != MAP_IDLE)
            assert(state == WALKER_SEARCH && !map_design.found_valid);
        if (map_design.found_valid)
            assert(state == WALKER_SEARCH);
        if (state == WALKER_SEARCH)
            assert(step != MAP_IDLE || map_design.found_valid);
        assert(map_design.bit_step == map_design.bit_step_copy);
        assert(map_design.bit_step == (step == MAP_BIT));
    end
end
