# Independent group and window store benches, first runs

The new window store bench and two-group refinement bench ran on the merged
store and group of commit f9532cb, built with `tb/group_smoke/run.sh`. Every
cost, pass-1 centre and built tile matched at 10 and 8 bits once a 4-wide
tile's targets were taken in its transposed tile frame. The failures left
are rate shortfalls of the group and one store hazard, listed below with
their smallest cases. None was fixed here.

```
refine_group_tb: 8-bit samples, 208 window rows, loading the windows and target buffers
FAIL: group 0 4x16 step 1 stream below full rate: group 8 cycles over 9, port 6 over 9
FAIL: group 0 8x8 step 4 stream below full rate: group 400 cycles over 472, port 400 over 472; group 12 idle stretches 32+6 (command 16) 70+6 (command 35)
8478 passed, 8 failed
window_store_tb: writes in the cycle after a width change, 18426 passed, 26 failed
```

| Check | Stand-in | RTL, 10 bits | RTL, 8 bits |
|---|---|---|---|
| Window store, 4 runs (both widths, 208 and 224 rows) | pass | fail, 26 checks each, width change only | fail, 26 checks each, width change only |
| Group costs, centres, built tiles, order | pass | pass | pass |
| 8x8 integer and half streams | 1.00 cycles per tile | 1.18 (6 idle cycles after every 16 commands) | 1.18 |
| 4-wide quarter streams | 2.00 | one idle cycle per command (2.12 for 4x64) | same |
| 16x16 quarter steps with builds between, 384 busy cycles | 765 to 785 cycles | 580 | 515 to 584 |

The 8x8 stalls come after 16 commands in flight, so the group seems to hold
16 commands while a command takes about 38 cycles from acceptance to its
result. A 4-wide quarter step does not make the next CU's first read in its
free slot. Builds between quarter steps are not hidden in the free slots
(reported, not checked). The store keeps the old width's right-edge sample
for a row written in the cycle after `pic_width` changes.

The directed group bench was not run through the new runner. No fault was
planted in the RTL; the planted faults (a wrong bilinear rounding and
swapped left and right costs in the stand-in group, a wrong column clamp in
the stand-in store) each failed their bench.

## Integrated tree

The two-group bench was run again on commit 0dcc137, which carries the group's later rate fixes (32 commands in flight, the priming read in a quarter step's last free slot), the page hand-over's ports and the window store that the design keeps:

```
SMOKE_JOBS=6 tb/group_smoke/run.sh refine_group_tb
refine_group_tb: 492 pass-1 centres and 808 rate measurements checked
8698 passed, 0 failed
group smoke: 2 runs passed, 0 failed
```

Both sample widths passed every check, the rate checks of 8 by 8 and 4-wide streams included. The window store bench and the directed bench were not run on this tree.
