# Flow runs

Each row is one run of `make place` on the real RTL, every stage from synthesis on. Timing is at SS (0.63 V, 100 C)
with placement parasitics, ideal clocks, 5% OCV, 10% on the SRAMs and 30 ps setup uncertainty, so every figure here
rests on the typical-only SRAM views and is an estimate. DRC and overflow come from routing, which no run here reached.

| Run | RTL and change | Stage reached | WNS func (ps) | TNS func (ps) | Hold WNS (ps) | Overflow | DRC | Cells (um2, utilization) | Record |
|---|---|---|---|---|---|---|---|---|---|
| place-1 | working tree before 7d0abae, FFE_TAPS 5 | detailed placement | -147.0 | -3,407 | +10.5 | not routed | not run | 12,015 (55.3%) | [place_1.rst](place_1.rst), [ir_floorplan.rst](ir_floorplan.rst) |
| place-2 | FFE_TAPS 3, histogram rows as in the plan | detailed placement | -141.9 | -3,005 | +10.5 | not routed | not run | 10,119 (49.0%) | [hist_rows.rst](hist_rows.rst) |
| place-3 | as place-2, histogram rows in lane order | detailed placement | -161.7 | -3,436 | +10.5 | not routed | not run | 10,105 (49.0%) | [hist_rows.rst](hist_rows.rst) |
| place-4 | FFE_TAPS 3, BIST start off desc_valid; new outline, new grid, port buffers at pins | detailed placement | -28.8 | -159 | +10.5 | not routed | not run | 10,069 (53.8%) | [place_4.rst](place_4.rst), [ir_floorplan.rst](ir_floorplan.rst) |
