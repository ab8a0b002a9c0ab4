Runs 7 to 12: global and detailed route
=======================================

Run 7 routed globally with the layer adjustments of 0.45 on M2, 0.30 on M3
and 0.15 above. The first pass overflowed 20,464 tracks on 7,492 edges, and
after seven extra iterations 23 edges on M6 stayed over. Run 8 set 0.40,
0.25 and 0.10 and ended with no overflow (usage M2 28%, M3 32%, M4 35%, M5
20%, M6 38%, M7 21%, 717,000 um of wire). Its slack at global route was
-109.5 ps (TNS -36,447 ps), with hold met at the fast corner (+1.8 ps).

Run 8 also showed two paths that exist only while ``test_mode`` is a timed
input: the reset bypass to the sensor's ``EN`` and ``TRIM`` under the 1 ns
bound into ``clk_sensor`` (-837 ps), and the bypass to the gated port
readies (-352 ps). The layout constraints now hold ``test_mode`` at 0, as
both sign-off modes do, so repair no longer works on them.

Run 9 took the RTL of 05:00 from synthesis (61,141 cells) to global route in
5.5 minutes. The worst ends were the reset-gated port outputs (``spill_valid``
-258 ps, ``refill_ready`` -257 ps, ``tile_valid`` -190 ps), with 81 failing
ends and TNS -2,724 ps. One gcell edge stayed over by one track, at the west
pin edge of ``record_bank_3_0``.

Detailed route (run 10) did not close:

.. code-block:: text

   9,701 -> 3,686 -> 2,820 -> 2,888 -> 2,381 -> 2,000 violations
   3,071 violations are left after 6 rounds; the count no longer falls

2,718 of the markers were on M4, and 97% lay on register-file pin edges:
the east edge of ``result_bank_x_1`` (869), the west edge of
``result_bank_2_x`` (640), the east edge of ``record_bank_2_1`` (486) and the
link RAMs' edges facing them. The router drops V4 vias on the M5 track inside
the 76 nm of open M4 between a pin and the macro's M4 obstruction, and their
metal breaks spacing to the obstruction and to the next pin's via. Via in pin
on M4 and off-track sliding left the count at 3,071; extending the M4
obstruction to the pins made it worse (14,982).

Run 12 widened the pair channels from 8 to 14 um in scratch copies of the
floorplan scripts. Global route had no overflow, but detailed route still
ended with 2,584 markers on the same edges (860 and 613 on the result-bank
edges). Channel width is therefore not the cause: the same edges fail at 8
and 14 um while edges of the same orientation elsewhere route clean. The
macro x positions against the M3 and M5 track grids are the next suspect.
The layout is not clean, so extraction refuses it and no sign-off timing
exists yet.

Run 12 also found that placement's repair can put a CKINVDC pair on
``scan_en``; the stitch script now walks clock inverters as well.
