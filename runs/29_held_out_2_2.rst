Run 90: the held-out sweep of 2.2's RTL
=======================================

The held-out seeds of the verification plan (Held-out seeds), fixed before
any fix was made, ran once, on the RTL that the change table of run 89
implements: ``make bench-sweep-held-out`` on a fixed copy made from every
patch of ``eco/bench`` and ``eco/rtl`` at commit ``2652dba`` (RTL patches 10,
20, 40 and 41, bench patches 01 to 61), in the coverage build of the probes
bench with ``+probes +period_ns=0.909``, 8 jobs.

.. code-block:: text

   bench-sweep: 22600 runs in 75.2 min, 301 runs a minute
   bench-sweep: FAIL: 2 of 22600 runs failed or gave no verdict

============== ===== ====== ================================================
Run            Runs  Failed Seeds
============== ===== ====== ================================================
backpressure   2,100 1      1,000,001 to 1,002,100
buckets        2,100 0      1,000,001 to 1,002,100
reset_axi      2,100 0      1,000,001 to 1,002,100
reset_core     2,100 1      1,000,001 to 1,002,100
spill          2,100 0      1,000,001 to 1,002,100
spill_whole    2,100 0      1,000,001 to 1,002,100
ten others     1,000 0      1,000,001 to 1,001,000 each
============== ===== ====== ================================================

No race, page or pairs failure was seen, and no run timed out. Both failures
repeat at the same cycle on the sweep's model and on a probe build.

backpressure 1,000,660: an erratum of 2.2
-----------------------------------------

The idle check fails at cycle 4021. After a scan, the choice at 4017 found
its best bucket (2) busy and no lane below the low mark, so the episode ended
there. ``blocked`` follows the spill state a cycle late, so the settle cycle
holds the bucket in the choice cycle, which the race fix needs, and the
choice holds it again in the cycle after, whatever it decided. In 4018 bucket
2 was the only bucket with records and D1 had a free slot, so D0 picked
nothing, and ``smp_valid`` fell for one cycle with the oldest record due for
184 cycles:

.. code-block:: text

   cycle smp_valid D1 queue pick with records held state
   4017  1         6        8    2, 8         2    CHOOSE
   4018  1         8        -    2            2    IDLE
   4019  1         none     2    2            none IDLE
   4021  0         2, 8     -    2            none IDLE

It is 2.1's idle erratum shortened from the whole scan to one cycle, and it
costs rate alone. Over backpressure seeds 2 to 2,001 on the same model no
run idled: 54,332 choices, 16,776 of them ending the episode, 18 runs in
which the held bucket was alone with records (26 cycles), and 2 lost picks,
both covered by a batch already queued. So one idle cycle was seen in 4,100
runs. It needs a choice that ends the episode, the held bucket alone with
records and a free queue slot, and at most a one-beat batch queued.

A fix holds the bucket in the choice's cycle only where the episode goes on
(the load enable of ``spill_bucket`` in the hold's select, a NAND2, an
inverter and a NAND2). In a scratch copy it removed the idle and passed
2,000 backpressure and 300 spill runs, but its input arrives at 0.81 to
0.88 ns against 1.11 ns required and was not mapped or timed on the layout,
so 2.2 keeps the erratum (integration notes, Errata of release 2.2).

reset_core 1,000,781: a fault of the bench
------------------------------------------

The bench reported "4 lanes in a beat while throttled" at cycle 3470. After
the third core reset a code of 725 (limit 500) reached the core at 3456 and
the throttle came on at 3457, in the design and in the model alike. D1 had
read a four-lane beat at 3455, which waited in the sample output stage with
``smp_ready`` mostly low and transferred at 3470, the first cycle the model
checked. The interface lets an offered beat hold until it transfers, and the
specification (Output stages) allows three beats read and not yet sent, so
the design is right. ``eco/bench/70_throttle_queued_beats.patch`` starts the
check at the fourth beat after the throttle settles. With it the run
passes, its log otherwise equal, the ``throttle`` run passes seeds 1 to 20,
and a scratch mutant whose drain ignores the throttle still fails. The
``TEMP_LIMIT`` fix played no part: its registered select
was stable from cycle 248.

The patch came after the sweep, which ran without it. No seed was run twice
in the sweep, and the two failing seeds were run again only to diagnose them.
