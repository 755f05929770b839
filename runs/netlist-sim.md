# Simulation of the synthesized netlist

Until this run the synthesized design had never been simulated to a result. Two things stood in the way, both in the simulation models and not in the design:

1. `tb/netlist/mult18x18d_sim.v` modelled only unregistered multipliers and stopped at time zero on the registered ones of `registered_multiply`. It now models the input and output registers on CLK0 with CE0 and RST0 and stops on any other register setting.
2. The DP16KD of Yosys's ECP5 cell library (`cells_sim.v`) declares the ports and parameters and has no behaviour, so every block RAM of a simulated netlist read zeros. A 40-bit, 32-word `core_fifo` with `ram_style = "block"`, synthesized with `synth_ecp5` and simulated with Verilator, returned zeros where its RTL returned the words written. `tb/netlist/dp16kd_sim.v` is a model of the modes the design uses (widths 18 and 36, byte enables, chip-select decode, write modes, output register, output reset). The netlist scripts stop on any non-zero INITVAL, rename the instances to the model and drop the INITVAL parameters. On the same FIFO netlist the model returned the RTL's words.

With only the first fix, the top-level netlist run (`tb/netlist/run.sh crossfade_ra`) trained the link and then never saw the credit record of the new epoch, on the netlists of ad4c7ea and dc4d54a alike, and the core netlist run returned every job as out of window with zero vectors, because the job store read zeros. Both were the missing block RAM behaviour.

## Core netlist

`tb/netlist/core.sh` (new, `make netlist-test` runs it with the top-level run) synthesizes `bcw_core` alone with the flow's options at 8-bit samples, writes it as Verilog and runs the core bench on it (built at -O0, with the bench's busy-cycle counters left out, since the netlist keeps none of their names). On the RTL of ad4c7ea:

```
netlist core: tests/cases/crossfade_ra.case
core_bench: 52451 cycles per picture (0.437 ms at 120 MHz)
34 passed, 0 failed
netlist core: tests/cases/mixed_random_ra.case
core_bench: 75424 cycles per picture (0.629 ms at 120 MHz)
309 passed, 0 failed
netlist core: 2 passed, 0 failed
```

Every result matches the model, and the cycles per picture equal the RTL core bench's at 8 bits on the same cases (52,451 and 75,424). This is the first check of what synthesis made of the core: the block RAM read bypasses that Yosys forms for the engine's cost tables and the groups' step result queues, the carry chains, the multipliers and the kept hierarchy. The same script on dc4d54a (from a worktree) passed `crossfade_ra` 34 of 34. Before the block RAM model existed, the script failed both cases (0 of 67 results right on `crossfade_ra`), so it fails on a netlist that does not compute the results.

The netlist scripts read the netlist as Yosys wrote it, not the copy with freed carry chain ends that placement uses (`flow/carry_trim.py`, which has its own equivalence proof).

## Top-level netlist

`tb/netlist/run.sh crossfade_ra` on the 8-bit netlist of ad4c7ea (`NETLIST_JSON` pointing at it) ran the top-level bench, the link receive and transmit paths, the clocks' simulation models, the register bus and the core, at 8-bit samples (the script now gives the bench the netlist's width, 8 unless `SAMPLE_BITS` says otherwise; run first at the bench's default of 10 bits, it compared 8-bit results with 10-bit expectations and failed on costs such as 157,600 against 156,032, which are the 8-bit and 10-bit model results of job 0). Built in 522 s at -O0, it ran 688 µs in 231 s:

```
[tb] credit epoch 1 follows 0 at 124.7 us
[tb] epoch 1: resuming at CTU (0, 0) from group 0
[tb] counters: jobs 34, results 34, flagged 0, CRC errors 0, framing 0, clock 0, relocks 0, port busy 33720, core cycles 79685
[tb] 34 results (0 flagged), 1 status records, 109 credit records, 144 records, 103206 link words, 688.0 us
PASS crossfade_ra-8-bit (231 s)
```

## Not checked

Only two core cases and one top-level case ran on the netlist; the fault scenarios, the 10-bit build and the 224-row build did not. The block RAM model is checked only by the FIFO above and by these runs, and models a read that meets a write to the same address on the other port as returning the old word, which the design does not rely on (the synthesized bypasses and the window stores' free ring slots keep such reads apart). Timing is not simulated.
