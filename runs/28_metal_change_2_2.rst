Run 89: the fixes of 2.2 on 2.1's spare cells
=============================================

Each fix of release 2.2 was written as a gate netlist of spare kinds in
``eco/gates`` and mapped onto 2.1's spares by ``make metal-map``, then routed
by ``make metal-final`` on a copy of 2.1's routed database (final DEF SHA-256
``7eec53dd...``) and timed by the sign-off's slack check, before its RTL was
taken as final. The frozen, routing, DRC, LVS, equivalence and slack groups of
the metal configuration were run on it, 4 threads, in a scratch clone.

Spares and nets
---------------

=================== ===== ====== ===== ====== ===== ======
Fix                 INV   NAND2  NOR2  AOI22  XOR2  SDFH
=================== ===== ====== ===== ====== ===== ======
``TEMP_LIMIT``      5     4      6     11     1     1
``ID``              2     1      2     1      \     \
spill settle, hold  1     3      3     1      \     \
total               8     8      11    13     1     1
=================== ===== ====== ===== ====== ===== ======

The change table moves 179 pins and creates 42 nets, and the frozen check
counted 110 nets rerouted, with no cell added, removed, resized or moved.
1,090 spares are left. The spare flop holds "release is 0" and sits ahead of
``g_counter[4].count[2]`` on chain 1, which now has 1,693 flops (run 91) and no longer
inverts. ``make check-scan`` passed on the change (8 chains, 30,226 bits) and
``make check-spares`` counted the used and the free spares.

Forms
-----

The ``TEMP_LIMIT`` fix as the specification first gave it, one select
inverter for all ten multiplexers with the flop driving 13 pins, missed by
80.1 ps in the flow's extraction. Splitting the select in two gave +14.1 ps.
The form that was kept ORs the release code into each multiplexer instead of
selecting it, so that it needs one select polarity, with the select in two
groups of five. It differs from the RTL only where the flop is set and the
release code is not 0, which is a cycle in which the throttle holds, so the
next state is the RTL's, as the proofs below show. The throttle's reset wins
over the hold (a NAND2 with the reset).

2.1 has no net for "address is ``ID``". The ``ID`` change decodes it from the
net for read index bits 9:1 at zero, ``araddr_q[2]`` and the load enable, and
clears bit 0 and sets bit 1 in front of the D pins of ``rdata_q[0]`` and
``rdata_q[1]``, with reset respected.

The settle state takes code 6. Bit 2's new term enters the existing last
gate of its D logic at an input with no long path, which leaves its +39 ps
path alone (an OR after the D logic would have cost about 52 ps and missed
by about 13 ps, an estimate). Bit 1 gets an AOI22 and an inverter. The hold
condition becomes "bit 1 set, bit 0 clear, best valid", which replaces one
shared net at its four loads. Nothing touches D0's pick.

Timing
------

Sign-off slack of the metal layout with all fixes, 36 of 36 items passed:
setup +30.5 ps at SS in func and +617.1 ps in shift, hold +11.7 ps at FF,
as in 2.1. By endpoint (SS setup unless noted):

=========================================== ========== ==========
Endpoint                                    2.1 (ps)   2.2 (ps)
=========================================== ========== ==========
``throttled`` D                             +261.6     +121.7
``throttled`` D, hold at FF                 +35.9      +56.4
``rdata_q[0]`` D                            +160.2     +113.4
``rdata_q[1]`` D                            +268.9     +206.1
``spill_state[1]`` D                        +122.1     +60.0
``spill_state[2]`` D                        +39.2      +39.6
``spill_state[0]`` D                        +42.3      +42.2
``blocked`` D                               +295.3     +295.7
=========================================== ========== ==========

The 2.1 figure of ``spill_state[1]`` and the ``blocked`` figures come from
the place-and-route tool on the sign-off's parasitics. The new scan segment
has +23.1 ps of hold at FF in both modes.

Equivalence
-----------

=============================================== ================ ========
Proof                                           Result           Time
=============================================== ================ ========
reference against the fixed RTL                 equivalent       36 s
(``make metal-equivalence``)
reference with the settle term removed          inconclusive,    8.5 min
(bad input)                                     fails
sign-off ``equiv``, final netlist and reference PASS, 6 of 6     57 s
sign-off ``rtl``, final netlist and fixed RTL   PASS, 7 of 7     511 s
=============================================== ================ ========

As in 2.1, the ``rtl`` check notes that the seven points of
``buckets_in_use`` rest on random cycles.

Group times: equivalence 57 s, rtl 511 s, slack 582 s, frozen 257 s, routing
549 s, LVS 160 s, DRC 964 s. The rest of the configuration (bench, coverage,
mutants, gate-level simulation, faults, power, IR, crossings) was not run
here; the sign-off of 2.2 runs it whole.
