# Sign-off configuration of gusset_llr: the implementation's files, modes and lists
include = "signoff/gusset_llr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/gusset_llr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gusset_llr/base/6_final.odb"
gds = "build/flow/results/asap7/gusset_llr/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Port budgets that the locked limits leave to the implementation: scan ports get 40% of their
# chain's clock in every mode, and in shift mode every port gets 40% of the 5 ns shift period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# SRAM macros: our own behavioural models, since the shipped regfile models have other ports
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

[power]
workload = "test=workload"

# Faults that the bench must catch
[[fault]]
patch = "tests/faults/first_word_previous_bit.patch"
fails = "bench"
