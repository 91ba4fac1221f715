# Unpacked arrays of registers become one register per word

# Yosys reads such arrays as memories and, when every word is written at one address, widens
# them into a single word, so the flops of products[1] and products[2] would be named after
# products[0]. Mapping them here without widening keeps each flop under its RTL name, which the
# sign-off comparison with the RTL pairs by.
yosys proc
yosys memory -nowiden
