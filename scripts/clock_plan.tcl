# Clock plan figures in ps, each overridable by an environment or make variable of the same name

# partition tree, from its clk pin
set plan(PART_INSERTION_PS) 300
set plan(INSERTION_TOLERANCE_PS) 50
set plan(PART_SKEW_PS) 60

# top trees, clk and pclk
set plan(SKEW_PS) 80

# latency budget at SS (doc/spec.rst, clock latency budget): the trunk from
# the clk port to each partition's clk pin, and the mean of the top's own
# clk registers
set plan(TRUNK_PS) 210
set plan(TOP_LATENCY_PS) 490

# A gated branch's mean against the ungated registers of its clock.
set plan(GATE_OFFSET_PS) 25

# An SRAM clock pin against the mean of its level's clk registers.
set plan(SRAM_OFFSET_PS) 60

# Each partition's registers against the top's own, in the assembled unit,
# where the links' hold at FF sets the bound.
set plan(FLAT_OFFSET_PS) 25
