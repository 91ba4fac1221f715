# symbuf with its collars, every flop as an output and every macro pin as a port

# The macro is a blackbox taken from its kit model, so that its pins can be cut
plugin -i slang
read_slang --ignore-initial --top fakeregfile_128x64 fakeregfile_128x64.v
blackbox fakeregfile_128x64
read_verilog -sv rtl/mem/mbist_collar.sv rtl/mem/mem_regfile.sv rtl/symbuf.sv
hierarchy -top symbuf
proc
flatten
opt_clean
select -write flops.txt t:$*dff* %co:+[Q] w:* %i
expose -dff -sep __
expose -evert -sep __
opt_clean
