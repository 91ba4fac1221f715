# Sign-off configuration of gusset_llr: the implementation's files, modes and lists
include = ["signoff/gusset_llr.limits.toml", "signoff/gusset_llr_common.toml"]
design = "design.json"
patience = 4

# The final database and GDS of the ECO stage by default. An earlier flow step is in the base
# variant: -D results=build/flow/results/asap7/gusset_llr/base -D stage=4_cts for the tree.
[vars]
results = "build/flow/results/asap7/gusset_llr/eco"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/gusset_llr/base/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# Hand-off views: the committed abstract and timing models must equal the ones that make handoff
# writes from the final database
[[rebuilt]]
committed = "views/1.2/gusset_llr.lef"
built = "build/handoff/gusset_llr.lef"

[[rebuilt]]
committed = "views/1.2/gusset_llr_*.lib"
built = "build/handoff/gusset_llr_*.lib"

# The bench's workload run gives the activity for power
[power]
workload = "test=workload"

# Faults that the bench must catch
[[fault]]
patch = "tests/faults/first_word_previous_bit.patch"
fails = "bench"
