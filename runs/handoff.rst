Hand-off views
==============

handoff-a
---------

``make handoff`` ran in the clone of run make-signoff-b (commit dd035e6), on that run's final databases and sign-off's
own SPEF, at 4 threads, in 8 minutes. It built every view: the top's GDS with the tile merged into its eight
instances, the tile's GDS, both abstracts, the timing views of both levels at SS, TT and FF (the top's written one
corner a session), the netlists with and without supply pins, the SPEF of each corner, the SDC of each mode and both
UPF files, and the manifest. Each view was read back once::

  read_gds: PASS                      (merge: tok_tile 8 placed in tok_top, 403 cells)
  read_lef tok_tile: PASS             read_lef tok_top: PASS
  read_sdc tok_tile func: PASS        read_sdc tok_tile shift: PASS
  read_sdc tok_top func: PASS         read_sdc tok_top shift: PASS
  boundary tok_tile and tok_top, SS/TT/FF, routed and view: PASS
  FAIL  read_upf -file build/handoff/upf/tok_top.upf: invalid command name "upf_version"
  NOTE  commands of build/handoff/upf/tok_top.upf that this read_upf lacks: upf_version set_design_top
        create_supply_port create_supply_net connect_supply_net set_domain_supply_net add_port_state create_pst
        add_pst_state

The target therefore fails, and the UPF read-back stays open in ``signoff/pending``: OpenROAD's ``read_upf`` takes only
part of UPF 2.1, and the files use the supply-network and power-state commands that sign-off reads.

Each Liberty view was timed as a black box and compared with the routed level at its corner. The largest difference of
every view is the earliest clock-to-output of one port group, because a view keeps one table for each arc, written
from the latest path. Setup and hold requirements agree within 1 ps.

======  ======  ================  ===============  =============  ============
Level   Corner  Port group        View (ps)        Routed (ps)    Difference
======  ======  ================  ===============  =============  ============
tile    SS      txt_w_valid       455.3            417.4          37.9 ps
tile    TT      txt_w_valid       336.2            309.2          27.0 ps
tile    FF      desc_valid        256.7            236.6          20.1 ps
top     SS      m_desc_valid      616.5            592.5          24.0 ps
top     TT      m_desc_valid      468.3            451.9          16.4 ps
top     FF      m_desc_valid      382.5            370.0          12.5 ps
======  ======  ================  ===============  =============  ============

Hold timed on a view is therefore optimistic by up to 20.1 ps at FF for the tile, which is why flat timing of both
netlists, not the top's sign-off on the tile's view, is the reference across the tile edge (in run eco-b the top's
sign-off passed setup where flat timing read -38.5 ps).

handoff-b
---------

The UPF is now read by our own reader, ``flow/handoff/read_upf.tcl``, in place of OpenROAD's ``read_upf``. It reads
each file in a safe Tcl interpreter that knows the UPF 2.1 commands of our two files and nothing else, so an unknown
command, an unknown or missing option, a name declared twice and a reference to an undeclared domain, net, port or
state all stop the read. It then loads the level's final database and checks what the files claim against it:

- the design top is the database's block
- every supply port is a supply pin of the block, on the net that ``connect_supply_net`` names
- every supply net is a special net, and every cell of a domain has its power and ground pins on the domain's
  primary nets (the tiles of ``PD_TOK`` on VDD_TOK, the rest of the top on VDD)
- every element of a domain is an instance of ``tok_tile``
- the power state table uses every state of every supply
- each isolation signal exists and drives AND2 gates, and every output of the isolated tile reaches exactly one AND2
  gate, through buffers only, whose other input comes from that signal and whose supplies are the strategy's

It does not check ``-location`` (the gates are the top's own cells, since a tile is a macro), the supply voltages
of the port states, or the order in which the sequencer closes the clamps and drops VDD_TOK. The four-state
simulation covers the last of these.

``make handoff`` ran again at commit 2ef14f0 on the make-signoff-b databases and sign-off's SPEF, at 2 threads.
Every other step passes with the figures of handoff-a, and the target now fails on ``read_upf_top`` alone. The
tile's UPF passes, and the top's fails on all eight isolation strategies::

  PASS  PD_TOP cells on VDD and VSS: 141379 of 141379
  PASS  PD_TOK cells on VDD_TOK and VSS: 8 of 8
  PASS  tok_states covers the states of VDD_TOK (ON OFF): 2 of 2
  PASS  iso_tile_0: isolation signal tile_open[0] drives 334 cells, 334 of them AND2
        u_tile_0/scan_out[0] reaches row[0].u_scan_clamp/bit_gate[0].u_and, enabled by test_mode
        u_tile_0/scan_out[1] reaches row[0].u_scan_clamp/bit_gate[1].u_and, enabled by test_mode
        u_tile_0/scan_out[2] reaches row[0].u_scan_clamp/bit_gate[2].u_and, enabled by test_mode
        and 3 more
  FAIL  iso_tile_0: outputs of u_tile_0 each clamped by one AND2 on tile_open[0], VDD and VSS: 334 of 340

Each tile's six scan outputs are clamped by ``u_scan_clamp``, which ``test_mode`` enables, while the strategy names
``tile_open[i]`` for every output of the tile. The outputs are still held at 0 whenever the tile is closed, because
``tile_open`` is high in test mode, but a power-aware tool will find six isolation gates a tile on a signal that the
UPF does not name. The UPF was wrong, not the design: the scan clamp is built as the interface specifies. So
``iso_tile_i`` now leaves out the six scan outputs (``-exclude_elements``) and a strategy of their own,
``iso_scan_i``, names ``test_mode`` as their isolation signal, and the reader takes a port of a domain element as an
element. On the same make-signoff-b database the top's UPF then passes, with every strategy at 334 of 334 outputs and
six of six scan outputs a tile::

  PASS  iso_tile_0: outputs of u_tile_0 each clamped by one AND2 on tile_open[0], VDD and VSS: 334 of 334
  PASS  iso_scan_0: isolation signal test_mode drives 123 cells, 48 of them AND2
  PASS  iso_scan_0: outputs of u_tile_0/scan_out[0] each clamped by one AND2 on test_mode, VDD and VSS: 1 of 1
  read_upf tok_top: PASS

====================  ==========================================  ==========================================
Level                 handoff-a (OpenROAD ``read_upf``)           handoff-b (``read_upf.tcl``)
====================  ==========================================  ==========================================
tok_tile              stops at ``upf_version``                    PASS, 49092 of 49092 cells on VDD and VSS
tok_top               stops at ``upf_version``                    FAIL, 334 of 340 outputs a tile clamped as stated;
                                                                  PASS once the scan clamp has its own strategy
====================  ==========================================  ==========================================

``make handoff-upf-cases`` runs the reader on two spoilt copies in ``tests/cases`` and passes only when each fails
with its own message. In the tile's copy one option is misspelt, and the read stops there::

  FAIL  tests/cases/tok_tile_bad_option.upf:12: set_domain_supply_net: unknown option -primary_ground_nett
  FAIL  read tests/cases/tok_tile_bad_option.upf: 12 commands, 1 refused
  FAIL  database checks not run on a UPF that did not read

In the top's copy the tiles are named ``tile_0`` to ``tile_7``. The file reads, and the database finds no such
instances::

        PD_TOK: no instance tile_0
  FAIL  PD_TOK elements: 0 of 8 are instances of tok_tile
  FAIL  PD_TOP cells on VDD and VSS: 141379 of 141387
  FAIL  PD_TOK cells on VDD_TOK and VSS: 0 of 0
  FAIL  iso_tile_0: no instance tile_0

handoff-c
---------

``make handoff HANDOFF_TILE_RUN=make-signoff-c HANDOFF_TOP_RUN=make-signoff-c NUM_CORES=8`` ran in the clone of run
make-signoff-c (commit b8af4a3), on that run's final databases and sign-off's own SPEF, in 10 minutes, and passed.
Every view was built and read back once, the UPF of both levels with the project's reader, and the manifest lists 44
files::

  read_gds: PASS
  read_lef tok_tile: PASS             read_lef tok_top: PASS
  read_database tok_tile: PASS        read_database tok_top: PASS
  read_upf tok_tile: PASS             read_upf tok_top: PASS (85 lines, iso_tile_i 334 of 334, iso_scan_i 6 of 6)
  read_sdc tok_tile func: PASS        read_sdc tok_top shift: PASS ... (all four)
  compare: PASS
  handoff PASS: build/handoff/MANIFEST.tsv

======  ======  ================  ===============  =============  ============
Level   Corner  Port group        View (ps)        Routed (ps)    Difference
======  ======  ================  ===============  =============  ============
tile    SS      txt_w_valid       455.3            417.4          37.9 ps
tile    TT      txt_w_valid       336.2            309.2          27.0 ps
tile    FF      desc_valid        256.7            236.6          20.1 ps
top     SS      m_desc_valid      619.0            595.6          23.4 ps
top     TT      m_desc_valid      475.4            458.5          16.9 ps
top     FF      m_desc_valid      391.6            379.3          12.3 ps
======  ======  ================  ===============  =============  ============

The tile is the same as in make-signoff-b, so its differences are too. As before, each largest difference is the
earliest clock-to-output of one port group, which a view writes from the latest path. The manifest notes that the
clone's ``runs/signoff.csv`` had been rewritten by the run's ``--record``, and that ``build`` is a link, so the
databases are named by their run.

handoff-g
---------

``make handoff HANDOFF_TILE_RUN=make-signoff-g HANDOFF_TOP_RUN=make-signoff-g NUM_CORES=4`` ran in the clone of run
make-signoff-g (commit abf5817), on that run's final databases and sign-off's own SPEF, while that run's own checks
went on, and passed. Every view was read back, the UPF of both levels with the project's reader, and the manifest
has 44 lines. A view's earliest clock-to-output is again late against the routed design, by up to 38.4 ps at SS on the
tile's txt_w_valid and 21.4 ps on the top's m_desc_valid::

  compare tok_tile_slow: largest difference 38.4 ps (txt_w_valid clock_to_output_min, view 475.8, routed 437.4)
  compare tok_tile_fast: largest difference 20.0 ps (desc_valid clock_to_output_min, view 267.4, routed 247.4)
  compare tok_top_slow: largest difference 21.4 ps (m_desc_valid clock_to_output_min, view 589.5, routed 568.1)
  compare: PASS
  handoff PASS: build/handoff/MANIFEST.tsv
