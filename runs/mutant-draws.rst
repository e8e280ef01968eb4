Mutant draws with seeds 2 and 3
===============================

Sign-off's ``mutants`` check draws 30 mutants over all modules and 20 more
in control logic. Its own draw of ``fabric-eco1`` caught 30 of 30 and 20 of
20 at release 1.4. For a review, the draw was repeated with seeds 2 and 3
on the ECO's top, with the bench and the sources that ``make eco1-sources``
writes to ``build/eco1/src``::

    signoff run signoff/fabric_eco1.toml --only bench,mutants --seed 2 -j 4 --out build/mutants_work/seed2_before
    signoff run signoff/fabric_eco1.toml --only bench,mutants --seed 3 -j 4 --out build/mutants_work/seed3_before

The draw follows the text of each expression, so a change of the bench or
the vectors leaves it as it is, and both seeds draw the same mutants before
and after the change below.

Survivors
---------

The two draws left five survivors, numbered as in ``mutants/mutants.csv``::

    survivor 9 (all): efpga_clock_gate.sv:10: u_tile_0.g_cluster[0].u_cluster.g_lut[0].u_lut.clk inverted at pin CLK of u_tile_5.u_live_plane.g_slot[2].u_clock_gate.u_icg
    survivor 27 (all): efpga_config_plane.sv:42: u_tile_7.u_shadow_plane.g_column[1].g_bit[113].g_flop.bit_q stuck at 1
    survivor 90 (control): efpga_register_port.sv:212: u_register_port.u_rdata_gate.enable stuck at 0 as the condition of 'select_q <= '0;', in the logic of u_register_port.select_q
    survivor 103 (control): efpga_register_port.sv:192: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_register_port.loaded_q
    survivor 100 (control, seed 3): efpga_frame_decode.sv:66: u_decode.g_counter[0].u_count_gate.enable stuck at 1

Survivor 27 holds entry 11 of the truth table of LUT 14 (cluster 1, LUT 6)
in region 7 at 1. No run swapped in a region 7 design whose outputs depend
on that entry. The ``first_drop`` run now sets the entry to 0 in its region
7 design, and the model draws that design again until setting the entry to
1 changes the run's records (``eco/model.patch``). The first draw at
``W`` = 80 did not show it. The bench is unchanged. With the new vectors,
``first_drop`` fails on the mutant::

    BENCH FAIL all regions after the resend: clamp and release of the swap found 0 times between fabric edges 2861 and 2880 (3364.491 ns)
    BENCH FAIL user_out 5a748e88170a03445707394d at F1+11 (all regions after the resend), expected 5a758e88170a03445707394d, bits 000100000000000000000000 wrong (3445.871 ns)

Survivors 90, 103 and 100 cannot be seen at the ports. Each was proved
equivalent in the equivalence checker: the unmutated RTL, written as the
checker's reference by synthesis, against the mutated RTL synthesised to
ASAP7 cells, in the mode that starts both from a reset held for two clock
ticks, with registers free, every other input free and ``test_mode`` held
at 0. Survivor 90 was checked on the register port with the eight
identifier copies joined on their read bus as the top joins them, since
the port alone exposes ``select_q`` as ``id_select``. Survivors 103 and 100
were checked on the register port and on the frame decode alone.

=========  ==============================  ==============  =================
Survivor   Design checked                  Mutant          Negative control
=========  ==============================  ==============  =================
90         register port and ID copies     equivalent      not equivalent
103        register port                   equivalent      not equivalent
100        frame decode                    equivalent      not equivalent
=========  ==============================  ==============  =================

The negative controls are mutants of the same modules that the ports do
see (``select_q`` never set, ``READ_ID`` completing without ``loaded_q``,
and the ``CRC_ERRORS`` gate's enable stuck at 0), checked with the same
settings.

You rebuild all three proofs and their controls with ``make
mutant-proofs``. It copies the needed files from the sources that ``make
eco1-sources`` writes to ``build/eco1/src/rtl``, applies each mutation and
each negative control to a copy of its own, synthesizes both copies, writes
the reference of the unmutated copy and runs each check in
``build/mutant_proofs``. The target fails unless every mutant is proved
equivalent and every control is found different, and it reads both the
checker's exit code and its verdict for that.

=================================================  ===========================================
File                                               Contents
=================================================  ===========================================
``tests/cases/mutant_proof_NAME.patch``            the mutation of survivor NAME (m90, m103
                                                   or m100)
``tests/cases/mutant_proof_NAME_visible.patch``    its negative control
``tests/cases/mutant_proof_id_port.sv``            register port and identifier copies
``tools/mutant_proofs/NAME.yaml``                  the checker's job
``tools/mutant_proofs/prove.sh``                   one proof and its control
``tools/mutant_proofs.mk``                         the targets
=================================================  ===========================================

The first run of the target took 39 s, about 30 s of it in ``make
eco1-sources``, because the new files in ``tests/cases`` are among its
inputs. A second run took 9 s and printed, among its progress lines::

    mutant-proofs: m90: pass
    mutant-proofs: m103: pass
    mutant-proofs: m100: pass
    mutant-proofs: PASS  3 mutants proved equivalent, 3 negative controls different, in 9 s

Its netlists and references are byte for byte those of the first runs in
``build/mutants_work/proofs``. Its jobs add a thread count of 4 and a time
limit of 600 s, which the first runs left at the checker's defaults.

``make test-mutant-proofs`` runs survivor 103's proof with the visible
mutation in place of its own, and its control with the equivalent one.
Both must fail, and did::

    expect_failure: PASS, the check failed with: FAIL  m103: the mutant is not proved equivalent (not equivalent, exit 1)
    expect_failure: PASS, the check failed with: FAIL  m103: the negative control is not found different (equivalent, exit 0)

Survivor 9 remains. Its slot gate loads slot 2 of region 5's live plane at
the falling edge before F3. That slot holds only truth tables and initial
values, which feed nothing but each LUT's flop, and F4 loads every LUT flop
with its initial value before the clamp is released. Only a frame written
to that slot within the half cycle would show, and at the specified clock
periods no frame can be accepted until long after the sequence ends. No
proof was run: with free clocks the claim does not hold, and a proof at
fixed periods over the whole top was not attempted.

Results
-------

The bench was first run directly on the ECO's RTL in Verilator, with the
sources and plusargs of ``designs/fabric_eco1.json``. All twelve runs
passed in 14.5 s together, ``first_drop`` in 0.34 s. Then the draws were
repeated, with sign-off's own draw beside them::

    signoff run signoff/fabric_eco1.toml --only bench,mutants --seed 2 -j 3 --out build/mutants_work/seed2_after
    signoff run signoff/fabric_eco1.toml --only bench,mutants --seed 3 -j 3 --out build/mutants_work/seed3_after
    signoff run signoff/fabric_eco1.toml --only bench,mutants -j 2 --out build/mutants_work/own_after

Seed 2 now catches survivor 27 in ``first_drop``, and nothing else moved.
The bench's simulation time in sign-off stayed within its 40 s budget.

==============================  ==================  ==================
Draw (``fabric-eco1``)          Before              After
==============================  ==================  ==================
Seed 2, all modules             28 of 30 (9, 27)    29 of 30 (9)
Seed 2, control logic           18 of 20 (90, 103)  18 of 20 (90, 103)
Seed 3, all modules             30 of 30            30 of 30
Seed 3, control logic           19 of 20 (100)      19 of 20 (100)
Bench simulation, seed 2 / 3    16.5 s / 17.4 s     15.4 s / 17.2 s
==============================  ==================  ==================

Survivors are given by number. Sign-off still counts 90, 103 and 100, which
were proved equivalent above, because it tries no such proof on a design of
this size. Counting them as proved, seed 2 leaves one survivor of 50 and
seed 3 none.

Sign-off's own draw still passes, at 29 of 30 and 20 of 20 against 30 of
30 and 20 of 20 at the release. Its one survivor, number 8 (``reg_addr[7]``
stuck at 0 in the ``REGION_ID`` decode), was proved equivalent by sign-off
in the release's run. Here its proof left an empty log under sign-off's CPU
limit while three draws shared the machine, so it was counted as a
survivor. The RTL is that of the release and the proof does not read the
bench, so the machine's load is the likely cause, which was not confirmed.

Not done
--------

* No proof was run for survivor 9, which stays listed in
  ``doc/design_review.rst``.
* Sign-off's own draw was not repeated on an idle machine to bring back
  the proof of its number 8.
* The proofs are of the modules named above, not of the whole top, and
  they compare the mutated RTL as synthesised, not as written.
* The gate-level runs, coverage and the rest of sign-off were not run on
  the new vectors. The new ``first_drop`` design was checked only in the
  RTL runs above.
* Regenerating the ``first_drop`` vectors now takes about 23 s at
  ``W`` = 80 in ``make eco1-sources``, where it took 2 s, because the model
  simulates each drawn design twice.
