M-2: a second draw of mutants on release 1.4
============================================

``signoff run signoff/dharwad_dfr_eco.toml --only mutants --seed 2`` draws other
mutants than the default draw of runs E-3 and S-22. It ran twice in the main
build, on the ECO's patched RTL: with release 1.4's testbench (commit 1ff1984)
and with release 1.4.1's (commit 6cd4469). ``make signoff`` runs it again on a
clean build (run S-23).

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
     - survivors
   * - release 1.4
     - 26 of 30 (86.7%, bar 85%), 1 set aside
     - 19 of 20 (95%, bar 70%), 1 set aside
     - 7, 15, 23, 24; 91
   * - release 1.4.1
     - 26 of 30 (86.7%), 1 set aside
     - 19 of 20 (95%), 1 set aside
     - 7, 15, 23, 24; 91

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 350 s
         note: survivor 7 (all): dfr_sram_64x64.sv:14: u_elastic.read_now stuck at 1 at pin ren_in
               of u_elastic.u_sram_1.u_macro
         note: survivor 15 (all): dfr_clock_mux.sv:12: u_clock_switch.u_root_b.functional stuck at 1
         note: survivor 23 (all): dfr_train_fifo.sv:135: bit 1 of the value after 'if (decide_now &&
               !(release_early && !decide_late)) begin' stuck at 0, in the logic of u_train_fifo.keep_next
         note: survivor 24 (all): dfr_compact.sv:91: bit 1 of a constant inverted in 'lane < count_limit',
               in the logic of u_compact.payload_early
         note: survivor 91 (control): dfr_extract.sv:81: u_position.word_restart stuck at 0 in
               '!word_restart', in the logic of u_extract.start

The draw and its survivors are those of release 1.3.1's second draw, since the
ECO changed only the register block and the draw comes from each expression's
own text. The five mutants of this draw in ``dfr_apb_regs.sv`` (3, 22, 90, 99
and 108) were all caught, so no register-block mutant needs a better test. Each survivor changes no port under the documented operating
conditions, for the reasons that the verification plan gives (Coverage and
mutants, Survivors): the SRAM read enable (7) loads an output register only
after a read that the design also makes at the same address; the B root's
functional select (15) shows only with PLL B running in scan; the keep flag of
the younger pending sequence (23) is read only for N below 128; the lane 15
compare (24) is covered by the training symbols that a boundary on lane 14 or
15 starts; and the restart word that starts a sequence (91) is released in the
cycle of its decision with no younger sequence behind it. No better test was
written, since no port can show them.
