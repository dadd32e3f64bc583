Mutants
=======

mutants-a
---------

The first mutant run at tok_top failed before any mutant was drawn, because the bench did not pass on the RTL as
Yosys reads it::

  with no mutant on, run test=workload,min_gbps=64,max_latency=14 of tok_top_tb does not pass on the RTL as
  Yosys reads it: BENCH FAIL, after: ERROR cycle 24979 (24979000): workload: not done after 20000 cycles

Every stream stopped after 66 beats. The same netlist passed the tile's unit bench in Icarus and failed it in
Verilator, and a monitor showed the ring's base never moving: the tile's beat record was written through a variable
part-select (``beat_count_store[3*beat_write +: 3]``), which Yosys writes out as shifted masks that Verilator
evaluated differently, so the record held only its first entry and no text was ever released. The record is now
written through one enable per entry, and the netlist passes in both simulators.

mutants-b and mutants-c
-----------------------

=================  ===========  ==============  ==================
Run                tok_tile     tok_top, all    tok_top, control
=================  ===========  ==============  ==================
mutants-b          pass         24 of 30        pass
mutants-c          pass         25 of 30        pass
=================  ===========  ==============  ==================

Between b and c the bench gained a second mixed run in which every tile takes another tile's configuration with a
wider spread of token lengths, and the backpressure run gained records with three short tokens ahead of a long one.
That caught the escape-class mutant of tile 1. The bar for the draw over all modules is 85%, so tok_top's mutants
check stays open. Of the survivors:

- ``tok_power_seq.v:218`` (``state == CLOSE`` stuck at 0 in ``inject``) and ``tok_tile.v:443`` (``term_lane_valid[0]``
  stuck at 1 in ``open_seen``) change no output in any reachable state as far as we can reason, since ``timeout`` is
  only set in CLOSE and a window without segment 0 never leaves a token open. The check's proof did not settle them on
  the whole design.
- ``tok_crc_lane.v:162`` (case item 6 of a lane that starts from the constant state) selects a mask of equal parity
  for that bit.
- ``tok_text_ram.v:13`` (the read enable stuck at 1) only makes the SRAM read while nobody uses the result.
- ``tok_clamp.v:13`` (bit 48 of the fourth descriptor of tile 4 stuck at 0) needs a token of 128 bytes or more in
  the fourth place of a beat on link 4, which the runs do not produce yet.
- ``tok_tile.v:633`` (ring start not taken while a window is written, tile 3) needs ring pressure with text reads on
  link 3, which the ``text`` run leaves unread.

mutants-d
---------

At the start of this run tok_top's mutants check passed, with 27 of 30 caught over all modules (bar 85%) and 20 of
20 in control logic (bar 70%)::

  PASS  mutants      2 of 2 items passed, 554 s
        pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
        pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
        note: survivor 6 (all): rtl/tok_crc_lane.v:159: the case match for '4'd6: mask = MASK_6;' inverted, in the
          logic of u_tile_3.hash_lane[1].u_lane.state_bit[23].mask
        note: survivor 17 (all): rtl/tok_text_ram.v:13: row[7].read_request stuck at 1 at pin ren_in of
          row[7].u_text_ram.u_ram
        note: survivor 30 (all): rtl/tok_tile.v:438: u_tile_7.term_lane_valid[0] stuck at 1 in
          'term_lane_valid[n] && !term_lane_final[n]', in the logic of u_tile_7.open_seen

We worked each survivor through the RTL looking for a stimulus, and found that none of the three can change a port in
any reachable state. The bench therefore gained no run (it already has the twelve that sign-off allows), and the
three stay in the count. The arguments follow.

Survivor 6 (hash lane mask). Lanes 1 to 3 are built with CONTINUES = 0, so their starting state is the constant
0xFFFFFFFF and each state bit is the parity of its selected mask alone. For bit 23 the masks of every length (1 to 8,
and the default) have odd parity, because bit 23 of the all-ones state advanced over one to eight zero bytes is 1 for
every count. Whichever mask the inverted case item selects, state bit 23 stays 1. The same holds for bit 21 and for no
other bit. The proof ``crc_lane_mask`` in ``checks/formal`` puts two copies of the lane on the same inputs, lets Yosys
turn the case item's ``$eq`` into ``$ne`` in one of them, and proves their outputs equal with ``abc pdr``. The same
change fails at step 3 in lane 0 (CONTINUES = 1), and it also fails on bit 1 of a constant-start lane, which we tried
once by hand.

Survivor 17 (text SRAM read enable). With ren_in stuck at 1 the macro reads on every edge. The result register takes
``ram_data & {64{read_valid}}``, and read_valid is read_request delayed by the same edge at which the macro samples
ren_in. So whenever the port takes the macro's output, the original design also read on that edge, from the same
read_address, and both words are equal. In every other cycle the word is masked to 0, and txt_rvalid does not depend
on the enable. Only the macro's pins differ. This logic sits inline in tok_top's generate loop, so a unit proof would
need the whole top, and we wrote none.

Survivor 30 (continuation lane). With term_lane_valid[0] stuck at 1, open_seen is set with open_lane 0 in every pass
whose lane 0 is empty, and cont_lane is cleared there. Lane 0 takes the lowest head of the pass, and head_mask
(bnd_start, plus bit 0 when a token continues) has a bit whenever the window has a token byte, so lane 0 is empty only
in a first pass whose window has no token byte at all. A second pass puts segment 3 in lane 0 (with four lanes), and it
is only taken when that segment exists. A window with no token byte leaves state_open at 0, so the pass after it has
seg_first set in lane 0 and no close. cont_lane is read only by lane 0 for a continuing segment and by close_hash on a
close, and both follow a pass that left a token open, which wrote cont_lane with the same value in both designs. A close
in the empty pass itself, including the injected window of a forced close, takes close_hash from cont_lane as it was
before that edge. It is the same change that mutants-c listed at line 443. We did not attempt a formal check, because
the tile's stages run on gated clocks and sign-off's own PDR on the flattened top reached frame 52 in its minute without
an answer.

=====================  ==============  ================  ==========================================
Run                    tok_top, all    tok_top, control  Survivors
=====================  ==============  ================  ==========================================
mutants-c              25 of 30        pass
mutants-d, start       27 of 30        20 of 20          6, 17, 30
mutants-d, end         27 of 30        20 of 20          6, 17, 30, each with the argument above
=====================  ==============  ================  ==========================================

The check took 554 s at the start and 592 s at the end, with 4 cores. ``make mutant-proofs`` takes about 7 s. The
tile's mutants check was not rerun, and survivors 17 and 30 are argued from the RTL only, with no formal check.

Formal attempt on survivors 17 and 30
-------------------------------------

We tried to check survivors 17 and 30 with SymbiYosys and got no verdict for either, so both still rest on the
arguments above. For survivor 30 we put two copies of tok_tile on the same inputs, tied term_lane_valid[0] to 1 at
line 438 in one of them with a Yosys script, and compared every tile output after a two-cycle reset. With the stage
clock gates modelled by clk2fflogic the miter holds 9,803 flops, and abc pdr reached frame 22 in 25 minutes without an
answer. Moving every gated flop onto clk, with the gate's ENA or SE as its enable, halved the model to 4,939 flops, but
pdr was still open at frame 36 after 16 minutes. The visible control change (lane 1 tied instead) showed no difference
up to depth 9 in bmc3, which is shorter than the path from a window to a descriptor, so the harness was never seen to
fail and was not kept. Survivor 17 needs the whole top, because its registers sit inline in tok_top. read_slang
rejects ``$isunknown`` in the testbench's SRAM model, and the two copies keep separate text memories, so a proof needs a
two-state reading of the model and one memory shared by both copies. Neither step was written.
