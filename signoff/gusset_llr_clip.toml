# Sign-off configuration of release 1.3: the LLR_CLIPPED ECO on release 1.2's final database
include = ["signoff/gusset_llr.limits.toml", "signoff/gusset_llr_common.toml"]
name = "gusset_llr_clip"
design = "build/clip/design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/gusset_llr/clip"
stage = "6_final"

# The patched RTL synthesized as the design's own synthesis does it
[files]
synth = "build/clip/flow/results/asap7/gusset_llr/base/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# Release 1.2's final database, as make rebuilds it, is the start. Fill is taken out for the new
# cells and put back after routing; the check sees no start cell go or move, fill included.
[frozen]
start = "build/flow/results/asap7/gusset_llr/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a late functional change on the taped-out layout: nothing of release 1.2 moves"

# The bench's workload run, which reads its cases from the patched copy, gives the activity
[power]
workload = "test=workload,cases=cases"

# The ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 2000

# Hand-off views of release 1.3
[[rebuilt]]
committed = "views/1.3/gusset_llr.lef"
built = "build/clip/handoff/gusset_llr.lef"

[[rebuilt]]
committed = "views/1.3/gusset_llr_*.lib"
built = "build/clip/handoff/gusset_llr_*.lib"

# A fault in the patched copy that the ECO's bench must catch. make clip-source builds the copy.
[[fault]]
patch = "tests/faults/clip_lane11_missed.patch"
fails = "bench"
