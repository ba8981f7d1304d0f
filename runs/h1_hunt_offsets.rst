H-1: hunt at 8, 16 and 32 offsets
=================================

At 8 hunt offsets two cases of the datapath unit testbench failed, ``misses``
(the first training after a failed boundary check, in the word that holds a
wrap of the hunt counter) and ``tiny`` (superframes shorter than about 256
symbols). The cause and the fix are in the verification document, Fewer hunt
correlators, and the rule that the fix follows is in the specification, Hunt.
The runs below were made on commit 9f9a105.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - command
     - result
   * - ``tests/unit/run_receive.sh``, 32, 16 and 8 offsets
     - 61 runs passed, none failed, no listed miss left; 4 minutes
   * - the same with seeds 3 to 12, every case at every width
     - 270 runs passed
   * - the same runner on the RTL before the fix
     - ``misses`` and ``tiny`` failed at 8 and 16 (8 runs)
   * - ``tests/run_bench.sh --hunt-only``, 8, 16 and 32 offsets, first training
       mid-superframe and before the first wrap
     - 10 runs passed; 46 s
   * - the same on the RTL before the fix
     - the four runs before the wrap at 8 and 16 failed
   * - ``tests/run_bench.sh --no-hunt`` at 32
     - 11 runs passed; 2,900 words, 0 gap cycles
   * - ``tests/run_bench.sh --hunt-offsets 16 --no-hunt``, and the same at 8
     - 10 of 11 passed; ``misses`` failed in its last part, which needs a
       candidate that only 32 offsets check (verification document, Reference
       model)
   * - ``make synth``
     - 31,643 cells before and after; the netlist is the same byte for byte
   * - ``make equiv-netlists`` against the netlist kept from before the fix
     - proved equal, register by register, in 2 s
   * - ``make equiv-netlists-fails`` (one AND gate turned into an OR)
     - the difference was found, as it must be
   * - ``signoff run signoff/dharwad_dfr.toml --only lock,design,bench,coverage,mutants``
     - every check passed; 29 of 30 mutants caught, the same two survivors

Synthesis at the other widths, made once outside the flow:

.. list-table::
   :header-rows: 1

   * - ``HUNT_OFFSETS``
     - correlators and lock machine, before and after
     - block, before and after
   * - 32
     - 4,039, unchanged
     - 31,643, unchanged
   * - 16
     - 4,553 and 4,464
     - 32,306 and 32,123
   * - 8
     - 3,024 and 4,435
     - 30,713 and 32,193

Because the netlist at 32 offsets did not change, the layout and the sign-off
figures of run S-4 stand for this commit too, and run S-5 rebuilt them from a
clean checkout. No layout was made at 8 or 16 offsets, and the four-state
simulator was not run on the changed RTL.
