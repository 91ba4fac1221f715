# Sign-off configuration of release 1.4: desc_ready gated with the core reset, an ECO on release
# 1.3's final database
include = ["signoff/gusset_llr.limits.toml", "signoff/gusset_llr_common.toml"]
name = "gusset_llr_ready"
design = "build/ready/design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/gusset_llr/ready"
stage = "6_final"

# The patched RTL synthesized as the design's own synthesis does it
[files]
synth = "build/ready/flow/results/asap7/gusset_llr/base/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# Release 1.3's final database, as make rebuilds it, is the start
[frozen]
start = "build/flow/results/asap7/gusset_llr/clip/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a late functional fix on the released layout: nothing of release 1.3 moves"

# The bench's workload run, which reads its cases from the patched copy, gives the activity
[power]
workload = "test=workload,cases=cases"

# The ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 200

# Hand-off views of release 1.4
[[rebuilt]]
committed = "views/1.4/gusset_llr.lef"
built = "build/ready/handoff/gusset_llr.lef"

[[rebuilt]]
committed = "views/1.4/gusset_llr_*.lib"
built = "build/ready/handoff/gusset_llr_*.lib"

# The defect that the release fixes, put back in the patched copy: the bench must catch it.
# make ready-source builds the copy.
[[fault]]
patch = "tests/faults/ready_reset_edge.patch"
fails = "bench"
