# Buffer ownership model with every part at once

The buffer ownership model was run with every part at once: the hand-over shape's four context entries, two contexts
per whole-buffer job and waits of up to two cycles for original tiles, with the host's pacing on. It passes every
check, deadlock detection and the liveness proof:

```
THREADS=4 TIME_LIMIT=14400 ./check_model.sh ownership.m /var/cache/own-full stuttering HOST_PACING=true
PASS ownership-host-pacing: 6658079 states, 12291140 rules fired in 2615 s
```

The run was on the model of c455c14 (unchanged since), on four threads under `nice`, on a machine that was also
placing and routing the whole design. The exploration ended after 126 s with 6,656,628 liveness constraints left
to prove, and the proof took the remaining 41 minutes:

```
	 thread 3: 6650000 states explored in 126s, with 3051565 rules fired and 1282 states in the queue.
trying to prove remaining liveness constraints...
	 6656628 constraints remaining
...
	No error found.
```

With the pacing on, the host may hold back a packet whenever its credits would let it send
(`send = host_can_send() | HOST_PACING & !send`), so every run of the hand-over shape is also a run of this one. The
orders that the hand-over shape reaches, both buffers handed over at once and a hand-over behind a fourth pass, are
therefore reached here too. That follows from the rule and was not tested with a reach invariant in this shape.

The run record "Buffer ownership model with the command path and variable delays" gave this shape 13.3 M states
after 883 s on one thread without a verdict. This run finds 6.66 M states in all. The cause of the difference was
not looked into.

`make model-full` (`make -C proto ownership-full`) runs this shape with a limit of two hours. Run again through
that target on 4 threads, it gave the same figures:

```
PASS ownership-host-pacing: 6658079 states, 12291140 rules fired in 2626 s
```
It stays out of
`make model`, whose runs must finish within five minutes (specification, Protocol models). The step held behind two
queued builds needs three pages, so this shape does not reach it, and the queues shape still stands for it.
