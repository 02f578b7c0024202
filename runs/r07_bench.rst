==============================================================================
r07: top-level bench, RTL faults and mutants
==============================================================================

1 Runs
======

The top-level bench was written from the specification by an author other
than the RTL's, and run against the integrated RTL in the simulator and in
sign-off's bench check. The table gives the results of each round.

=====  ========  ==========================================  ===================
Round  RTL at    Runs passing                                Mutants caught
=====  ========  ==========================================  ===================
1      74cf9b8   2 of 12 (reorder, core_reset)               not run
2      74cf9b8   11 of 12 (min_packets fails)                not run
3      9709c13   12 of 12                                    18 of 30, 14 of 20
4      9709c13   12 of 12                                    23 of 30, 18 of 20
=====  ========  ==========================================  ===================

2 Faults and causes
===================

Round 1 failed on local time (register 0x009 read 517 at 583 ns), early
releases and the released-at-once counter. The bench took the first capture
after power-up as valid, while the RTL discards the first capture after any
ptp_clk reset, power-up included. The interface now states the power-up case,
and the bench follows it.

Five runs then released frame starts early by up to one media tick. The RTL
subtracts the time already spent in the current media tick, which makes the
release time exact to the ns; the specification had the tick-exact formula.
The specification now gives the phase term (section 7.2).

min_packets sent back-to-back 4-word packets of one flow, and no packet of
that flow left while the burst lasted. A release access waited while any
link of its flow was queued, and a flow that kept sending always had one
queued. Receive-context accesses are now served strictly in arrival order
(9709c13), which is also the rule the message model found (M1). The flow now
releases about once every 24 cycles during such a burst, and the packets
beyond its window of 8 are dropped and counted, as the specification says.

A simulator race was found on the way: a bench that drives inputs at the
rising edge has them sampled in that same edge by registers behind clock
gates, so every bench drives inputs and samples outputs at the falling edge.
The first build of the bench took 10.7 minutes, because every task was
inlined into one coroutine; the tests now live in class methods, and the
build takes about 10 s.

3 Mutants
=========

The first mutant run caught 18 of 30 over all modules (bar 26) and 14 of 20
in control logic (bar 14). New checks of 48 kHz and gap release times, of the
sweep's latency over many rows, of short-packet bursts while slots are held,
and of flushes whose slots are reused at once brought this to 23 of 30 and 18
of 20. Of the seven survivors, four change nothing seen at the ports: a mask
comparator whose flipped bit never moves the compare, a hold path of the
release context's output register that is never read, a fraction bit of
2^-18 ns, and a write-back of an unchanged row. Sign-off's proof did not settle
them, neither in a run where its solver was killed for memory beside another
run nor in the CI test of f35f4a0, so they count as survivors. The other three need a stale pick to meet a reused
slot within one or two cycles, or two queued writes to one buffer address,
which no test reaches yet. The miss stands in signoff/pending.
