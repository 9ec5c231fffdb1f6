Bench, mutants and coverage
===========================

These runs judge the testbench itself. The mutant figures are from the
test command ``make ci`` in a fresh clone at commit 51de72d (``signoff run
--only lock,design,bench,mutants`` at both levels); the coverage figures are
from ``signoff run signoff/rila_pli.toml --only bench,coverage`` on the bench
of nine runs, before the run ``mbist_bridge`` was added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - First run
     - Now
   * - Top mutants caught, all modules
     - 26 of 30
     - 23 of 30
     - 27 of 30
   * - Top mutants caught, control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20
   * - Lane mutants caught, all modules
     - 26 of 30
     - 25 of 30
     - 26 of 30
   * - Lane mutants caught, control logic
     - 14 of 20
     - 18 of 20
     - 18 of 20
   * - Lines covered, top
     - 90% (from RTL freeze)
     -
     - 99.3% (1,341 of 1,350)
   * - Branches covered, top
     - 90% (from RTL freeze)
     -
     - 98.8% (504 of 510)

The first top run left eleven survivors. Six were caught by better tests: a
fill port may hold ready low only behind a lane that has taken its credit
of beats, a candidate equal to the last ID of a skipped block is tested in
every lane, a held result port must still show valid after 300 cycles, the
interleaved union runs in every slot at the full rate, and two BIST
mutants (the data background's polarity and its even-address pattern) are
caught by a bridging fault that ties one bit of a skip-table word to the bit
below it, which only a checkerboard of the right phase shows (run
``mbist_bridge``). Two assertions in the RTL check the candidate loop's
latency (``loop_eight`` and ``head_answers``).

Survivors that remain, by reading, not by proof: a window that loads one
cycle earlier with the same group, a credit idle flag whose credits drain
before the union's slot is freed, a stray decoded group that the slot's
next start clears, a lost decoder reset that idles within one cycle, a
search flag that is never read, a skip search that turns linear (slower,
same results; no specification bounds a skip's time), and a fill written
into a stopped slot's own region before it is cleared.

Coverage leaves out the decoder's default case, the reset synchronizer's
``test_mode`` path, two ring-node branches (``!settled_s`` and the retry of
a busy node), ``FILL_DROPS`` saturation, and a final match at an
intersection's end with the match queue full.
