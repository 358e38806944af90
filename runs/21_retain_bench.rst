Run 21: revision R's bench, fail on revision B and pass on revision R
======================================================================

Revision R's bench is revision B's bench with ``eco/retain/bench.patch``, and
its cases come from the model and case generator with ``eco/retain/model.patch``
(the bench's own page, ``eco/retain/bench.rst``, lists its runs). It was written
from the specification's section Revision R and the interface's retain fields,
apart from the RTL patch. The retention checks are folded into the twelve runs
that sign-off allows: a gap-free boundary at which retain alone changes, in
both directions (ring_commit), retain 15 with strong coring (stripe_ends),
thirteen samples at retain 8 against values typed by hand (identity), random
retain (random_config), revision B's stall sweep around the coring's boundary
with a retain update pending (ring_reset), and each reset alone with retain
set and an access in the first cycle after it (core_reset, ring_reset).

The model at retain 0 gives every quad of every released case as revision B's
model does (12 cases, 128,288 quads), and with retain 1 forced the same check
fails on 114,610 quads (``make retain-model-check``).

On revision B's RTL, with the bench shifting the 1,632 bits before the retain
fields and expecting 10W + 81 cycles (``+revision=b``), all eleven retention
runs fail and narrow, at retain 0, passes (``make retain-bench-revb``). Every
failure line is a quad that equals its outcome without retain:

.. code-block:: text

   identity: stripe 11 row 0 column 0: expected 068f3c3e87df (settings 222), got 064ed83e87d0, the quad of settings 222 without retain 8888
   identity: hand sample 1, stripe 11 row 0 column 0 plane 0: input 2030, E1 2000, threshold 40, retain 8, expected 2015, got 2000, the value without retain
   ring_commit: stripe 0 row 0 column 0: expected cc4f0ef67f7b (settings 111), got ca5f0ecaaf7b, the quad of settings 111 without retain a5f0

On revision R's RTL every run passes (``make retain-bench``, 19 s in the
simulator; 14.0 s of the 40 s allowed in sign-off's bench check):

.. code-block:: text

   boundary sweep: coring, 48 trials, 0 of them with wrong quads
   retain boundary: stripe 14 with retain a5f0, stripe 15 with retain 5a0f, back to back
   retain boundary: stripe 19 with retain 5a0f, stripe 20 with retain a5f0, back to back
   hand samples: 13 checked
   revision R passes every run

The workload's latency slack is 302 cycles at W = 244, one less than revision
B's 303, with the latency at 10W + 82. Sign-off's mutants on the patched RTL,
drawn as before: 30 of 30 general ones caught, 18 of 20 control ones, with 97
(``bnr_detail1`` feed_start) and 102 (``bnr_expand1`` frame_tick stuck at 1)
surviving as in every revision. Coverage is 100% of lines (1,338) and 99.8% of
branches (434 of 435; the scan-mode arm of the reset synchroniser).

Open: a core reset that clears the active retain cannot be seen at the ports,
since the gains reset to 0 with it and k0 = 0 gives G0 whatever retain holds.
On revision B's RTL each run stops at its error limit of 20 in the first
stripe whose retain differs, so the boundary and sweep phases are not reached
there; their sensitivity rests on the generator's checks that a retain one
stage early or late changes the quads at risk. A draw with another seed
(``--seed 2``) passes the bars but leaves survivors in released logic
(frame_tick, hold_expired, the scan-mode reset mux, a lane load), which were
not answered.
