Erfurt-VRU release 1.0
======================

Release 1.0 of Erfurt-VRU is commit 7cbd085. It contains the FP64 vector reduction unit at 16 lanes
as two hardened levels, the lane tile vru_tile and the unit vru_top, built for ASAP7 at 1.125 GHz
(889 ps). From a clean checkout of that commit, ``make -j2 -k signoff CORES=8
SIGNOFF_FLAGS=--release`` rebuilt both levels from RTL to GDS in 106 minutes and gave SIGNOFF PASS
with the release bars on both (runs/release-build-3.rst). Later commits add records and documents
only.

Contents
--------

The repository holds everything that the release is built from.

==============  ====================================================================
Folder          Contents
==============  ====================================================================
rtl/            SystemVerilog of the unit, one module per file
model/          reference model, its tests and the vector generator
tb/, tests/     top-level testbench, the tile's testbench, unit benches, proofs, vectors
constraints/    SDC of both levels in func and shift, and the flow's SDC
flow/           flow configurations, hook scripts and floorplan scripts
checks/         the project's own checks of the final databases, each with its bad input
views/          committed hand-off LEF and Liberty views (generated)
signoff/        sign-off configurations, the locked limits and the pending list (empty)
doc/            plan, interface, design review, integration notes and these notes
runs/           records of the runs that decided something, and the layout pictures
==============  ====================================================================

Hand-off files
--------------

``make handoff`` writes the set into build/handoff/ with a manifest, and ``make handoff-readback``
reads it back as an integrator would (16 of 16 sessions passed). The checksums below are those of
release-build-3 at commit 7cbd085. The LEF and Liberty files are the ones committed in views/, and
the netlists, GDS and SPEF are built, not committed. doc/integration.rst, section Hand-off views,
says what each file was built from.

======================  ===========  ==========  ================================================================
File                    Corner/mode  Bytes       SHA-256
======================  ===========  ==========  ================================================================
gds/vru_tile.gds        -            21214300    65c9400d90240f4417149bbfd0b18dd498c6222d3f9cd5768b100a57e796302c
gds/vru_top.gds         -            60373076    cbe8c9c23da9d79d367c4d426b4fd32c112ecb6aa7abe26fe7d3e7b9553e6c61
lef/vru_tile.lef        -            53838       809b30ce88cc2725958d013484f632fefbfa39f39c8c71bb91cedc2397c535de
lef/vru_top.lef         -            213937      f8c79e29eac7aa1a1aa85de89822a4258a7489184175263d1197d8ccc52a2fdd
lib/vru_tile_FF.lib     FF           823277      de38003ef3d0876a98bbe7e27f30a1996980955914718a6cd7f0f12ccec0d766
lib/vru_tile_SS.lib     SS           828267      6528502dec0c714917be9a3d411975d14b26622d74cfb566ae564a88b2f558b3
lib/vru_tile_TT.lib     TT           824306      08438fe05feb4a103cb4f435db8d556670b5138e5c67fe4f1429990a2dd07b23
lib/vru_top_FF.lib      FF           2144741     5ef1e1b9db30a0eb895ba1bfea1ec58c75d374062e3f0c23553d3722d90ca0bf
lib/vru_top_SS.lib      SS           2147261     bcb107d358dc770af7222817e488b396e342be28a02f134b90f809d326cae9ae
lib/vru_top_TT.lib      TT           2145978     ef5b7f3ea3d62fbb417651fb42c6976c6b83733144d50dc0717de77966d8550f
netlist/vru_tile.v      -            2299912     211ea66174ec44ea5f3e24d89518b6b4abf8a9f3de8dbf76535dcfd9fcefdc74
netlist/vru_top.v       -            3160555     67383971a0eb60a53d81ccd547a097ec280b905c3d85658b4fdb0234c597bfec
spef/vru_tile_FF.spef   FF           23207807    ef1e0f1526157a063a64e71ea5f114266a0938849645be733b95272d3a1b7091
spef/vru_tile_SS.spef   SS           23207807    ef1e0f1526157a063a64e71ea5f114266a0938849645be733b95272d3a1b7091
spef/vru_tile_TT.spef   TT           23207807    ef1e0f1526157a063a64e71ea5f114266a0938849645be733b95272d3a1b7091
spef/vru_top_FF.spef    FF           34983192    390bae483349167077ac9052f7a928b18d65d7d72a7cfb749fc1b6d33735e61f
spef/vru_top_SS.spef    SS           34983192    390bae483349167077ac9052f7a928b18d65d7d72a7cfb749fc1b6d33735e61f
spef/vru_top_TT.spef    TT           34983192    390bae483349167077ac9052f7a928b18d65d7d72a7cfb749fc1b6d33735e61f
sdc/vru_tile_func.sdc   func         2446        b5aecc78abf4f18db27a328ffe2fb3c647a5167d78166eb9a2320a44844f5e5e
sdc/vru_tile_shift.sdc  shift        1163        cd3ae8b6f18ec86c997f30de237776ac72ac4816ff49c4cfc974aac6ccf0acf0
sdc/vru_top_func.sdc    func         3863        ab6513e5b6fc9c66ff58e769027393e8c0f6d7600ec3d26563d878f3e0516851
sdc/vru_top_shift.sdc   shift        2326        edd770e2a4ce011a6dd205068ee5ae0472694c637fae11bc334b0af8db2c2ce3
======================  ===========  ==========  ================================================================

The netlists leave out power pins and the fill, decap and tap cells. Sign-off extracts each level
with one set of RC rules, so the three SPEF files of a level are the same file under the names of
the corners.

Figures
-------

All figures come from release-build-3 (commit 7cbd085), where sign-off and the project's checks
measured them.

====================================================  ==================  =====================
Target                                                Specification       Release 1.0
====================================================  ==================  =====================
Issue interval, 256 elements, final netlists          at most 24 cycles   24
Latency, last element to result, final netlists       at most 40 cycles   39
Latency of a length-0 command, final netlists         at most 40 cycles   40
Tile setup at SS / hold at FF, extracted              met                 +27.9 ps / +9.0 ps
Top setup at SS / hold at FF, extracted               met                 +5.7 ps / +2.5 ps
Flat timing of both levels, func and shift            met at SS / FF      +3.4 ps / +2.5 ps
Top port skew                                         within 44.45 ps     38.5 ps
Static IR drop, tile + top                            at most 3%          2.020% (VSS)
Die area, tile / top                                  3,775 / 86,196 um2  3,774.9 / 86,195.4 um2
DRC and LVS, both levels                              clean               0 and 0
Flip-flops on shifting scan chains, tile / top        every one           1,271 / 24,832
Sign-off, release bars                                SIGNOFF PASS        PASS on both levels
====================================================  ==================  =====================

Open items
----------

Sign-off's pending list is empty. These items are open, and sign-off does not measure them.

- The tile's Liberty view times three classes of boundary path more kindly than the flat netlist,
  beyond the 5 ps tolerance. The lane sums' hold at SS is 7.8 ps kinder, their setup at FF 10.3 ps
  kinder (with 583 ps of slack), and the scan inputs fed from the unit's ports 11.9 ps kinder.
  ``make view-correlation`` fails on them.
- The routed top does not meet the tile's port budgets. The node inputs arrive up to 323.1 ps after
  the tile's clock at SS against a budget of 100 ps. ``make tile-budgets`` fails on them.
- The tiles' registers are clocked 17.5 ps before the top's at SS (eco-checks-2, on the same
  databases), and the clock estimates before detailed routing miss the routed clock.
  runs/clock-diagnosis-1.rst gives the cause.
- The sequencer and the result FIFO lie partly in the south strip under column 0, outside the
  west region, which is not fenced.
- The top's DRC ran on the 183 of 912 windows that sign-off samples, and the tile's on 36 of 49.
