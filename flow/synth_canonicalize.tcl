# Registers keep their RTL names and their number

# Yosys reads an unpacked array of registers as a memory and, when every word is written at one
# address, widens it into a single word, so the flops of products[1] and products[2] would be
# named after products[0]. Mapping the arrays here without widening keeps each word's name.
yosys proc
yosys memory -nowiden

# Equal registers (for example the same pipeline flag in every histogram lane) would be merged
# into one flop, which leaves the others without a partner when the netlist is compared with
# the RTL register by register. Kept, they cost 504 flops (0.8% of the cell area).
yosys setattr -set keep 1 {t:$*dff*}
