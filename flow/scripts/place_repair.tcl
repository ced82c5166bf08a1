# Setup repair before the clock tree

# The stock flow sizes for timing only after the tree, so the placed
# database still has the drive strengths that synthesis guessed, such as a
# nor2_1 taking 1 ns to drive eight loads. Repairing setup here lets the
# placed timing show what the logic needs and leaves hold for the tree step.
estimate_parasitics -placement
repair_timing_helper -setup
