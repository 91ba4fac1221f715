[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 16

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang llr_map.sv clip_wrap_check.sv --top clip_wrap_check
prep -top clip_wrap_check

[files]
llr_map.sv
clip_wrap_check.sv
