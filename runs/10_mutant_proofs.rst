Run 27: proofs of the mutant survivors
======================================

The sign-off mutant check on the RTL of commit df9c55a left three survivors
in the default draw and two in the draw with ``--seed 2``. Until this run
they were judged unobservable by reasoning alone. Each one is now written as a
patch in ``tests/cases/mutants/`` and put to a sequential equivalence proof
from reset with ``make mutant-proofs``, as the verification plan's section on
mutant proofs describes. The check was run as ``signoff run
signoff/sample_queue.toml --only mutants -j 3``, once with each draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 422 s
         note: survivor 18 (all): rtl/queue_manager.sv:518: u_queue_manager.g_pages[1].next_free_q[2]
               stuck at 0 in 'if (!rst_n) begin' (Yosys's $mux, pin A, bit 2 of 7)
         note: survivor 23 (all): rtl/drain_scheduler.sv:179: '|left_if_not' stuck at 1, in the logic
               of u_drain_scheduler.g_available[14].nonzero_q
         note: survivor 106 (control): rtl/bucket_match.sv:176: u_bucket_match.a1_hit[1] stuck at 0 as
               the condition of 'resolved_bucket[lane] = a1_hit_bucket[lane];'
   all      28 of 30 caught (1 others proved equivalent)
   control  19 of 20 caught (0 others proved equivalent, 1 set aside)

   --seed 2
   PASS  mutants      2 of 2 items passed, 443 s
         note: survivor 4 (all): rtl/bucket_match.sv:357: 'close_first[bucket] & bucket_key[bucket][position]'
               stuck at 0, in the logic of u_bucket_match.close_key
         note: survivor 5 (all): rtl/sram_32x46.sv:20: 'read_enable | write_enable' stuck at 1, in the
               logic of u_queue_manager.link_ram_2.clock_enable
   all      28 of 30 caught (0 others proved equivalent, 1 set aside)
   control  20 of 20 caught (1 others proved equivalent, 1 set aside)

Results
-------

Every proof had a wall-clock budget of 600 s. ABC first merges the
registers that induction shows equal (``&scorr -F 2``), then searches for a
counterexample with ``bmc3`` for at most 120 s, and then runs ``dprove``
with the time that is left. The table gives the result of the last ``make
mutant-proofs``, which fails because three survivors are not proved.

============ =============================== ================ =============== ==================== ======
Mutant       Patch                           Unit             Result          Method, depth        Time
============ =============================== ================ =============== ==================== ======
18, default  queue_manager_next_free_reset   queue_manager    equivalent      dprove, unbounded    392 s
23, default  drain_scheduler_nonzero_spill   drain_scheduler  undecided       7 frames clear       600 s
106, control bucket_match_hit_closing        bucket_match     undecided       7 frames clear       600 s
4, seed 2    bucket_match_close_key          bucket_match     counterexample  bmc3, 8 cycles       118 s
5, seed 2    queue_manager_link_gate_open    queue_manager    equivalent      dprove, unbounded    265 s
27, default  queue_manager_take_inverted     queue_manager    counterexample  bmc3, 6 cycles        77 s
============ =============================== ================ =============== ==================== ======

Mutant 27 is caught by the bench and is listed only as the bad input of the
script. Of the five survivors, two are proved, one is observable and two are
undecided, so three stay misses. Before this run all five rested on
reasoning alone.

Mutant 18 clears bit 2 of lane 1's reserved page in every reset cycle. The
page is loaded again in the first cycle after reset, because reset clears its
valid flag, and no append can use it in between, because reset clears the A1
and A2 registers of bucket match that drive the appends. The environment of
the queue manager holds ``append_valid`` low in reset and in the cycle after
it, and a lemma states that lane 1's reserved page is equal in both copies
whenever its valid flag is set or that cycle has passed. With the lemma,
induction merges every register of the two copies:

.. code-block:: text

   i/o = 4599/    2  lat = 7218  and = 120587  lev =127
   i/o = 4599/    2  lat = 6798  and = 106823  lev =119
   No output asserted in 6 frames. Resource limit reached (timeout 120 sec). Time =   120.16 sec
   K-step (K= 1,I= 74):  Latches =     0. Nodes =      0. Time =   119.10 sec
   Networks are equivalent.  Time =   167.27 sec

Mutant 5 holds the clock gate of one link register file open. The register
file acts only on a port enable at a clock edge, so with the accesses
compared at its pins the proof needs no environment beyond functional mode:

.. code-block:: text

   K-step (K= 1,I= 54):  Latches =     0. Nodes =      0. Time =    46.57 sec
   Networks are equivalent.  Time =    58.20 sec

Mutant 27 inverts lane 1's allocate in the take term of the free-page
bitmap. The bench's latency run catches it, and the same script and
environment give a counterexample, which shows that the proof can fail:

.. code-block:: text

   Output 0 of miter "miter" was asserted in frame 5. Time =     5.88 sec
   cycle   2              append_valid=0x0
   cycle   3              append_valid=0xe
   cycle   4              append_valid=0xf
   cycle   5              append_valid=0x0

The outputs differ in cycle 5, after appends in lanes 1 to 3 and then in
every lane.

Mutant 4 is observable as the patch writes it. The search found this trace
at the unit (textures are bits 63 to 48 of each lane, lanes 3 to 0 from the
left):

.. code-block:: text

   Output 0 of miter "miter" was asserted in frame 7. Time =    93.02 sec
   cycle 2  lanes 0, 2: texture ca48, lane 1: 8a58   buckets 0 and 23 are allocated
   cycle 5  lane 3: 8a58 hits bucket 23, which is empty and is marked closing
   cycle 6  lane 0: texture 0000, lanes 1, 3: ca48   bucket 23 is kept open (lane 3 of cycle 5 refers to it)
   cycle 7  the original allocates a bucket for texture 0000, the mutant puts it into bucket 23

The closing key of the mutant is 0, so the texture 0000 matches the closing
bucket 23 of texture 8a58, which the reference of the beat before keeps open.
The trace lets bucket 23 be empty one cycle after its first append, which
the queue manager cannot do, but the same sequence holds with a bucket that
has drained. The mutant of the check holds one term at 0, so its closing key
is the key of one bucket with one bit cleared. The proposed directed test
drains the bucket of a texture K, sends a record of K in the cycle that the
bucket is marked closing, so that it is kept open, and one cycle later a beat
with a texture K' that equals K with one bit cleared and no record of K. The
original allocates a new bucket for K', the mutant puts K' into K's bucket,
and the batch of that bucket then carries two textures. To catch the mutant
whatever bucket and bit it holds, the test repeats this for every bucket and
for K' with each bit of K cleared in turn (K = ffff).

Undecided
---------

The two undecided mutants stay misses. Neither has a counterexample within
the 7 cycles that the search reached, and neither is proved.

Mutant 23 keeps bucket 14 non-empty for D0 when a spill beat takes the
last available record of that bucket in every lane. The spill sizing keeps
the tail page of every list it moves, so that case needs the queue
manager's head and tail offsets to agree with the drain scheduler's counts.
At the unit alone those offsets are free inputs, and a spill takes more
than 30 cycles to start, far beyond the depth that the search reaches. A
proof needs the queue manager and the drain scheduler in one miter, with a
lemma that ties each count to its list.

Mutant 106 acts only when a lane of A1 both hits an open bucket and matches
the closing key, which needs two open buckets with one key. The proof rests
on invariants of one copy (one open bucket per texture, a closing key equal
to the key of its bucket, no lane with both a hit and a closing match),
which the lemma form, an equality of the two copies, cannot state, and
``dprove`` did not find them in 600 s (its reachability run reached frame
4). The environment of bucket match lets an empty flag fall only after an
append to its bucket, as the queue manager does, but lets it rise at any
time.

What the proofs assume
----------------------

- Both copies start from the same arbitrary state, and reset is asserted
  in the first two cycles and free after that.
- ``test_enable`` is held at 0, so scan mode is not covered.
- Clock gates are modelled by their function at the rising edge.
- Register files are cut at their pins, which is exact for a model that acts
  only on an enabled port at a clock edge. The model's unknown word on a read
  and write of one address is not modelled.
- The environments state the neighbours' behaviour from the specification.
  They are not proved against the neighbours' RTL here.
- The patch of mutant 4 holds every term of the closing-key expression at
  0, because the check names no bucket or bit.

After the link write buffer changed ``sram_32x46``, the bench's probe of the
register-file clock gates catches mutant 5 of the second draw (a second
draw on that RTL leaves only mutant 4), so its proof entry and patch were
removed.

On the RTL with the link write buffer, ``make mutant-proofs`` with 600 s
budgets on a loaded machine left every proof undecided (6 or 7 frames clear)
and gave the bad input its counterexample. Run again with 1800 s, mutant 18
of the free-list reset was proved equal from reset in 728 s (``dprove``,
unbounded), and the closing-key mutant of the second draw again gave a
counterexample of 8 cycles (``bmc3``, 125 s). Its budget is now 1800 s. The
spill-count mutant (23) and the hit-bucket mutant (106) stay undecided and
are listed as misses.
