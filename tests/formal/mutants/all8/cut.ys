# symbuf with its collars, every flop as an output and every macro pin as a port
read_verilog -sv regfile_blackbox.v
read_verilog -sv rtl/mem/mbist_collar.sv rtl/mem/mem_regfile.sv rtl/symbuf.sv
hierarchy -top symbuf
proc
flatten
opt_clean
select -write flops.txt t:$*dff* %co:+[Q] w:* %i
expose -dff -sep __
expose -evert -sep __
opt_clean
