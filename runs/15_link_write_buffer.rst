Runs 36 and 37: link write buffer
=================================

Cause
-----

With the idle check of the bench enabled in every run, ``throttle`` failed in
cycle 4773. A link read met a masked write of its word and was held, ingest
wrote the same word in the next cycle too, and the held read came back one
cycle after the list's next page crossing needed it. The design review found
two more cases of the same kind: two writes two cycles apart together with a
port conflict at a batch boundary, and three consecutive writes, which leave
two idle cycles.

Fix
---

Link reads now take priority over link writes. A link write whose word is
being read waits in a write buffer of one entry a lane and is forwarded to a
read of its page, so reads are never held and the two held-read slots are
gone. The specification's Drain pipeline section gives the priority, the merge
and why one entry is enough. The register files' clock gates take the write
request (the incoming write or a buffered entry, both from flops) instead of
the write enable, which now follows the read decision.

Results
-------

The bench passed every run with the idle check on, with no idle cycle in any
of them (``--only design,bench``: 14 and 17 items). Coverage passed with
99.4% of lines and 98.2% of branches.

Both RTL versions were taken through the clock-tree stage on the same machine
(``make cts NUM_CORES=2``), with wires from placement:

==========================================  ====================  ====================
Item                                        RTL of 274e92d        Write buffer
==========================================  ====================  ====================
Synthesized cells                           47,722                48,486
Logic cells after the clock tree            60,199                60,981
``clk_core`` setup, slow                    +2.07 ps              +5.03 ps
Worst setup end                             refill gate enable    ``link_ram_1``
                                                                  write mask
Worst link RAM read enable, slow            +9.54 ps              +100.06 ps
``clk_core`` hold, fast                     +14.97 ps             +14.99 ps
``clk_core`` hold, slow                     +25.15 ps             +34.70 ps
==========================================  ====================  ====================

The read enable no longer waits for a hold decision and gained about 90 ps.
The worst path now ends at the write mask of a link RAM. It runs from the
spill counters through the read decision, the buffer's word compare, the
select between the buffered entry and the incoming write, and a buffer that
drives the seven mask pins of one slot:

.. code-block:: text

    988.77 ^ _53602_/Y (INVx8_ASAP7_75t_SL)           select, fanout 14
   1026.21 ^ remap7594/Y (AO32x2_ASAP7_75t_SL)          mask of one slot
   1126.73 ^ rebuffer7535/Y (BUFx4_ASAP7_75t_R)         seven mask pins
   1137.11 ^ u_queue_manager.link_ram_1.u_regfile/wmask_in[20]
              5.03   slack (MET)

Not run on this RTL: routing, the final stage and the whole sign-off run.
The register files' timing is typical only, so the figures are estimates.
