# Run 15: the element-wise statistics netlist (not kept)

`make full RUN=run15` from a fresh clone of commit 65a0c74, whose RTL is
that of 1b888d5: run 14's RTL with the LLR histogram's second-half copy and
the codeword histograms' settings written element by element for Icarus.
figures.md was written again afterwards by the release-bar version of
flow/full_report.py on the same reports; critical_paths.txt, crossings.md,
crossings_grade7.md, budgets.md and units.md come from the run itself.

The change is a rewriting of the same logic, but the netlist changed:
43,650 TRELLIS_COMB against run 14's 43,678, the same 28,025 flip-flops,
96 EBR and 8 MULT18X18D, with cells renamed across every unit.

| Grade | Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 89.7 met | 120.1 met | 117.0 met | 127.8 met |
| 8 | 2 | 96.5 met | 120.7 met | 123.7 met | 116.1 met |
| 8 | 3 | 91.6 met | 120.1 met | 126.4 met | 120.8 met |
| 8 | 4 | 95.1 met | 122.9 met | 126.7 met | 125.0 met |
| 7 | 1 | 80.8 met | 107.6 met | 97.2 MISSED | 108.2 met |
| 7 | 2 | 79.3 met | 110.8 met | 104.0 met | 105.4 met |
| 7 | 3 | 76.7 met | 107.4 met | 110.1 met | 101.6 met |
| 7 | 4 | 82.5 met | 108.3 met | 91.7 MISSED | 113.4 met |

Grade 8 meets every clock on all four seeds. Grade 7 misses clk_rx_a on
the committed seed 1 and on seed 4, so the release bar is not met; the new
bar check of flow/full_report.py fails on this run ("Grade 7: clean on seeds
2, 3; release bar NOT MET") and passes on run 14. The floorplan check fails
on grade 8 seed 2: one LUT of the output framer's empty-frame drop count
lies 7 tiles outside the output region (margin 6).

The two grade-7 misses are on branch A's receive clock and have different
causes:

- Seed 1 (97.2 MHz): the link trainer, from its timer through the margin
  register's clock enable into the clock enable of the aligned flag, nine
  LUT levels with 5.6 ns of routing.
- Seed 4 (91.7 MHz): the time base's Gray-to-binary conversion in branch A's
  clock domain. The RTL writes each binary bit as its own reduction, but the
  mapped netlist is a ripple of eleven LUTs from bit 23 down to bit 2,
  spread over 40 x 57 to 35 x 53, with 8.2 ns of routing.

Neither path changed between runs 14 and 15; both depend on the
placement, which the changed netlist moved. The release keeps run 14's
netlist: commit 91e5d23 keeps the element-wise forms for Icarus alone
(__ICARUS__), and synthesis again gives the same cells, parameters,
connections, nets and ports as run 14 (flow/compare_runs.py). That the
grade-7 receive clocks can be lost to a netlist change that alters no logic
is listed in the README's known issues.
