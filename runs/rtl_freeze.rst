==========
RTL freeze
==========

.. ===========================================================================
.. rtl_freeze.rst : the frozen RTL and the sizes that follow from it
.. ===========================================================================

The RTL is frozen at commit 054ae06, the last commit that changed ``rtl/``.
The first routed tile (runs 6 and 7) and both of its sign-off runs were
built from it. The runs called for no RTL change: every failure they showed
was mended in the flow, or stays open in ``signoff/pending`` with a cause
outside the RTL. From here on, an RTL change needs a reason from a report,
a review or a failing test, and goes through ``eco/`` once the tile is
signed off.

The frozen design has the figures below.

================================ ==================== =====================================
quantity                         value                source
================================ ==================== =====================================
register-file entries            12                   ``rtl/vpe_tile.sv`` (``ENTRIES``)
synthesized cells                68,857               ORFS ``synth_stat.txt``, run 3
synthesized cells, sign-off      69,046               ``synth_cells``, sign-off of run 6
placed cells before the tree     69,376               ``scripts/count_cells.tcl``, run 5
placed cells, final              76,083               ``make count-cells``, run 7
die                              208.44 x 208.44 um   floorplan, run 3
core                             204.12 x 204.12 um   floorplan, run 3
starting utilization             47.7% (target 48%)   floorplan, run 3
================================ ==================== =====================================

The die and core follow from 48% starting utilization over the synthesized
cell area and the 16 macros, rounded to whole rows (``doc/spec.rst`` section
7.3). Coverage of lines and branches has run in CI since the first landing
of the bench, and stays there.

1 Change after the freeze: ring receive FIFO
============================================

One RTL change followed the freeze, at commit 077d48d. A ring receive FIFO
entry is taken when the tap captures a word in cycle c and freed when the
RECV that reads it pops in X. The issue stage counts FIFO words in a
register, so the RECV issues in c + 2 and pops in c + 6, and four entries
carried at most two thirds of a word a cycle. The bench's rate run
(``+test=ring +phase=rate``) measured 0.204 on the frozen RTL: the tile
captured four words, refused the fifth and stayed blocked on that sender
for a lap of 16 slots, while the sender, with a word on its second lap,
injected nothing. Each receive FIFO now holds six entries, as many as the
loop has cycles, and the same run gives 1.000 on all four streams (row and
column, sending and receiving, 256 words each). The send buffers keep four
entries. Interface sections 6.3 and 6.5 give the new rule.

The change adds 512 flip-flops. The figures of the design after it are
below; the die is unchanged, because the row count now rounds to the
nearest 8m + 4 rows (48.4% starting utilization).

================================ ==================== =====================================
quantity                         value                source
================================ ==================== =====================================
synthesized cells                71,145               ORFS ``synth_stat.txt``, run 9
starting utilization             48.4% (target 48%)   floorplan, run 9
die                              208.44 x 208.44 um   floorplan, run 9
================================ ==================== =====================================

2 Late change: bank select
==========================

The bank of a local-store access changes from byte address bits 6:4 to
6:4 XOR 9:7 after sign-off, to spread strided accesses over the banks. The
frozen RTL stays as it is, so that ``make`` rebuilds the signed-off tile,
and the change is the patch ``eco/bank_select_xor.patch``, which
``make eco`` applies to a copy of the tree and takes into the routed
database (``runs/late_change.rst``). The mapping stays one to one, so no
bench result changes but the strided run's rates.
