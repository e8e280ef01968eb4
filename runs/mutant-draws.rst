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

Survivor 9 connects the clock pin of the gate of slot 2 in region 5's live
plane to the inverted clock of a LUT flop in region 0. That clock is
``fabric_clk`` with no gate in between, so the slot gate's latch is open
while ``fabric_clk`` is high, and the slot loads on the falling edge.
Outside test mode the gate is enabled only by the tile's swap strobe, which
is high from F2 to F3, so the slot loads half a fabric cycle before F3.

No functional run can see this. Slot 2 holds stream positions 64 to 95 of
each column, which are truth-table entries and initial values of LUTs 3 to
5, and only the LUT flops read them. On F3 these flops take the new entries
instead of the old ones, but the links stay clamped until F4, and F4 loads
every LUT flop with its initial value. Nor can the shadow plane change in
that half cycle. No frame is written between the edge on which the
internal request rises and ``reg_ack``, and after a configuration reset the
port takes the next frame at least 18 cfg edges (36 ns) after the release,
while F3 follows the request by seven fabric edges (8.1 ns at 1.16257 ns).

With ``test_mode`` at 1 every clock gate is open. The ingest, the spine and
every shadow slot then load the word on ``s_axis_tdata`` on every cfg edge,
even with ``s_axis_tvalid`` at 0, so a new word reaches the shadow planes on
the fourth edge. The live plane takes the shadow plane on every fabric edge.
The mutated slot takes it on the falling edge instead, so a shadow write in
the high phase of ``fabric_clk`` reaches the LUT flop, and ``user_out``, one
fabric edge early.

The bench's run ``test_mode`` (``eco/eco2_slot_clock_tb.patch``) checks this
timing:

1. It searches for a word which, written to every slot, routes the flop of a
   LUT whose four inputs select 0 to a north link. Entry 0 of that LUT's
   truth table must lie in slot 2, and its frame bit must leave every field
   of the path unchanged. At ``W`` = 80 the search gives LUT 5 of cluster 2
   on north link 0, with frame bit 85 in the word
   ``fffffffffffffffffffffffffcf5fff0``. The model's bit map
   (``model/efpga_model/config.py``) gives the same path and inputs for
   both values of the bit.
2. It loads the word into every slot of every region, swaps all regions and
   checks that every region's north link 0 shows the entry.
3. It sets ``test_mode`` to 1 with ``scan_en`` at 0 and toggles bit 85 of
   ``s_axis_tdata`` 24 times, 4 cfg edges apart.
4. For each toggle, every region's ``user_out`` bit must change on exactly
   the second fabric edge after the first fabric edge that follows the
   shadow write, and hold until the next toggle. Writes within 50 ps of a
   fabric edge are not checked, and the run fails unless at least 4 of the
   checked writes fall into the high phase of ``fabric_clk``.

The port monitor is off while ``test_mode`` is 1, because a netlist with
stitched chains drives ``scan_out`` then. The run has no vectors of its
own. It takes the reset's ``user_in`` record from the ``load`` run's
vectors. The patch changes only the bench, and it applies both to ECO 1's
sources and after ``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch``.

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

For survivor 9 the draws were repeated once more with a copy of
``signoff/fabric_eco1.toml`` whose design takes the bench from ECO 1's
sources with ``eco/eco2_slot_clock_tb.patch`` (in ``build/s9_d/src``) and
adds the run ``+test=test_mode``. The RTL is ECO 1's, so both seeds draw the
same mutants as above::

    signoff run fabric_eco1.toml --only bench,mutants --seed 2 -j 4 --out build/s9_d_seed2
    signoff run fabric_eco1.toml --only bench,mutants --seed 3 -j 4 --out build/s9_d_seed3

The bench passed 17 of 17 items in both, and seed 2 now catches survivor 9
in ``test_mode``, which fails for region 5 alone::

    9,all,caught,test=test_mode,...efpga_clock_gate.sv:10: u_tile_0.g_cluster[0].u_cluster.g_lut[0].u_lut.clk inverted at pin CLK of u_tile_5.u_live_plane.g_slot[2].u_clock_gate.u_icg
    BENCH FAIL test mode: region 5 shows frame bit 85 at user_out from fabric edge 391, expected 392, two edges after the live plane takes the shadow write of 454.250 ns (629.237 ns)

No other verdict changed in either draw.

==============================  ==================  ==================  ==================
Draw (``fabric-eco1``)          Before              After               With ``test_mode``
==============================  ==================  ==================  ==================
Seed 2, all modules             28 of 30 (9, 27)    29 of 30 (9)        30 of 30
Seed 2, control logic           18 of 20 (90, 103)  18 of 20 (90, 103)  18 of 20 (90, 103)
Seed 3, all modules             30 of 30            30 of 30            30 of 30
Seed 3, control logic           19 of 20 (100)      19 of 20 (100)      19 of 20 (100)
Bench simulation, seed 2 / 3    16.5 s / 17.4 s     15.4 s / 17.2 s     16.3 s / 14.8 s
==============================  ==================  ==================  ==================

The run itself takes 0.1 s. At the faster grade's period the same bench
ran in a copy of ``signoff/fabric_983.toml`` with ``+test=test_mode
+period_ns=1.01725`` added (``--only bench --out build/s9_d_983_bench``),
and passed 17 of 17 items. In sign-off's gate-level check on the copy of
``fabric_eco1`` (``--only gatesim --out build/s9_d_gatesim``) the run passed
on the synthesised and the final netlist from all four starts, and so did
every other run (26 of 26 items).

The bench was also built directly in Verilator with sign-off's options,
once as it is and once with slot 2 of every live plane on the falling edge,
and ``test_mode`` was started with ``+phase_ps`` from 0 to 1150 ps in steps
of 23 ps:

==========  =====================================  ======================
Period      Design                                 Slot 2 on falling edge
==========  =====================================  ======================
1.16257 ns  51 pass, at least 9 writes in the      51 fail
            high phase
1.01725 ns  51 pass, at least 8                    51 fail
==========  =====================================  ======================

All thirteen runs passed at both periods on ECO 1's sources with the
patch, and on a copy with ``eco/eco2_rtl.patch``, ``eco/eco2_tb.patch`` and
then this patch applied, with the ``first_drop`` vectors of that copy's
model. At ``W`` = 48 the search gives frame bit 36 (LUT 4 of cluster 1), and
``test_mode`` passes at both periods. ``make test-slot-clock`` repeats the
falling-edge case on ECO 2's sources and expects the run to fail at both
periods::

    expect_failure: PASS, the check failed with: two edges after the live plane takes the shadow write

Survivors are given by number. Sign-off still counts 90, 103 and 100, which
were proved equivalent above, because it tries no such proof on a design of
this size. Counting them as proved, neither seed leaves a survivor.

Sign-off's own draw still passes, at 29 of 30 and 20 of 20 against 30 of
30 and 20 of 20 at the release. Its one survivor, number 8 (``reg_addr[7]``
stuck at 0 in the ``REGION_ID`` decode), was proved equivalent by sign-off
in the release's run. Here its proof left an empty log under sign-off's CPU
limit while three draws shared the machine, so it was counted as a
survivor. The RTL is that of the release and the proof does not read the
bench, so the machine's load is the likely cause, which was not confirmed.

In ECO 2's bench
----------------

The locked limits allow at most 12 bench runs, and a run of its own made
13, which sign-off's ``design`` check refused (``fail bench/runs: 13 runs
(at most 12)``, in a CI trial). The test-mode check therefore now ends the
``load`` run: after the load run's own checks it reads the load run's
vectors again from their start, resets both domains and runs as above.
``make eco2-bench`` passed all 24 runs at both periods with it, and ``make
test-slot-clock`` (now on the load run) failed at both periods on the copy
with every slot-2 gate inverted, as it must. The seed-2 draw on ECO 2's
own configuration::

    signoff run signoff/fabric_983_eco2.toml --only design,bench,mutants --seed 2 -j 4 --out build/s9_eco2_seed2

passed ``design`` (14 of 14) and ``bench`` (16 of 16), and caught 48 of 50
mutants, survivor 9 among them in the load run::

    9,all,caught,"test=load,period_ns=1.01725",...efpga_clock_gate.sv:10: u_tile_0.g_cluster[0].u_cluster.g_lut[0].u_lut.clk inverted at pin CLK of u_tile_5.u_live_plane.g_slot[2].u_clock_gate.u_icg

The two left are 90 and 103 of the control draw, proved equivalent above.

Not done
--------

* Survivor 9 is caught only in test mode. No proof was run that its early
  load cannot be seen in functional operation, and the argument above
  holds only at the specified clock periods.
* The test-mode check toggles one frame bit, so it sees a falling-edge load only
  in slot 2, which holds that bit's truth-table entry, and it checks one
  LUT flop and one link of each region. Scan shift is left to the scan
  checks.
* Coverage and the ``faults`` group were not run with the new run, nor was
  sign-off's gate-level check at 1.01725 ns.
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
