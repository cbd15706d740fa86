DRC windows of the flit partition, release 1.4
==============================================

The flit partition's die of release 1.4 is 208.116 x 52.110 um, and sign-off divides it into 21 x 6 = 126 windows of
9.910 x 8.685 um. Each draw checks 36 of them. The replay SRAMs have no layout and lie at both ends of the die (x =
1.080 and 173.786 um), and the cell rows run from x = 36.342 to 171.774 um, so the windows of columns 3 and 17 are
partly over an SRAM and those of columns 0 to 2 and 18 to 20 wholly over one. Run ``drc-windows-2`` counts the
default draw and seeds 21 to 24 with ``scripts/drc_windows.py``, after a change that places the clips beside and
over the SRAMs.

Cause
-----

The script placed a clip by its centre, taken from the layers whose extent is between 0.8 and 1.25 of a window in
both directions, and stopped at the first clip in which no layer had that extent. Release 1.4's record counted one
such clip in each of seeds 21 and 22. Seed 22 has one, but seed 21 has five, and the first stopped the script::

    die 208.116 x 52.110 um, 21 x 6 = 126 windows
    drc_windows: no clipped layer in build/drc14_mll_flit_seed21/drc/window30.gds

Such a clip holds no full window of any layer. In ``window30.gds`` the cells start at the row edge (x = 36.342 um)
and the M5 wires over the SRAM's edge reach to x = 33.72 um, so the widest cut layer is 6.43 um across, while the
wires that cross the window are kept whole and run over most of the die. Only three of the eight clips lie at the
die's edge: seed 21's windows 3,0 and 18,5 and seed 23's window 20,4. The other five lie next to an SRAM.

Fix
---

A clip holds, whole, every shape that comes within 0.6 um of its window, and also the nearest tap wherever it lies.
A clip with no window-sized layer is now placed in the window whose 0.6 um surround the most of its shapes reach,
and the script fails when two windows tie. The other clips are placed by their centres as before, and the script's
output is the same for them. The count line of a draw names the clips that were placed by their shapes.

=======  ========  ======  ======  ===========  ===========  =============
Draw     Clip      Window  Shapes  Reaching it  Next window  Reaching next
=======  ========  ======  ======  ===========  ===========  =============
seed 21  window30  3,0     35916   35916        4,0          12289
seed 21  window32  17,2    41385   41385        16,2         13920
seed 21  window33  3,2     41529   41529        4,2          14246
seed 21  window34  3,1     41882   41882        4,1          14552
seed 21  window35  18,5    12724   12692        19,5         1516
seed 22  window34  17,2    41385   41385        16,2         13920
seed 23  window35  20,4    347     315          20,5         63
seed 24  window35  17,1    41333   41333        16,1         13904
=======  ========  ======  ======  ===========  ===========  =============

The 32 shapes that fall short are those of the nearest tap. As a check of the method, the shapes were also counted
for every clip that has a window-sized layer: 421 clips, those of the flit partition's default and release draws
and seeds 21 to 24, the slice's default draw and seed 21, and the top's default draw. On each the window with the
most shapes was the one that the centre gives. With the changed script, the outputs on the flit partition's default
and release draws, the slice's two draws and the top's eight draws are the same text as with the previous script.

``make check-drc-windows-cases`` gains two cases. In ``drc_windows_edge_clip`` a clip at the die's corner beside a
macro must be placed in window 0,0, and in ``drc_windows_ambiguous_clip`` a clip whose shapes all lie within 0.6 um
of the line between two windows must fail. The target was run with ``REPORT_DIR`` outside the build folder. With
``drc_windows_script`` set to the previous script (``git show HEAD:scripts/drc_windows.py``) it fails on the edge
case::

    die 27.000 x 17.000 um, 3 x 2 = 6 windows
    drc_windows: no clipped layer in /tmp/drcw/report_old/drc_windows_cases/drc_windows_edge_clip/window0.gds
    FAIL check-drc-windows-cases: drc_windows_edge_clip failed

With the changed script it passes::

    drc_windows: /tmp/drcw/report/drc_windows_cases/drc_windows_ambiguous_clip/window0.gds reaches windows 0,0 and 1,0 alike
    PASS check-drc-windows-cases: drc_windows_malformed_point and drc_windows_ambiguous_clip failed, drc_windows_wiring and drc_windows_edge_clip passed

Draws
-----

The seeds ran on the work build, whose final DEF, GDS and netlist of the flit partition have release 1.4's sums
(``make check-base-mll_flit BASE_RECORD=runs/release-1.4.rst`` passed before the seeds, and the DEF and GDS had the
same sums after them). Seeds 23 and 24 ran side by side on two threads each::

    signoff run signoff/mll_flit.toml --only drc --seed 23 -j 2 --out build/drc15_mll_flit_seed23
    signoff run signoff/mll_flit.toml --only drc --seed 24 -j 2 --out build/drc15_mll_flit_seed24

Both passed, in 519 and 516 s, with 18932 and 18227 markers in the 12 rules that stock blocks break too::

    PASS  drc          3 of 3 items passed, 519 s
    PASS  drc          3 of 3 items passed, 516 s

The count is ``scripts/drc_windows.py --def build/mll_flit/final.def --wiring`` over the default draw of
signoff-clean-11 and the four seeds' ``drc`` folders, in seed order. The release run's default draw took the same 36
windows as the clean run's.

=======  ========  ====  =====  =============  =============
Draw     Windows   New   Union  Wiring, draw   Wiring, union
=======  ========  ====  =====  =============  =============
default  36        36    36     48.7%          48.7%
seed 21  36        15    51     46.5%          62.0%
seed 22  36        14    65     51.2%          81.2%
seed 23  36        6     71     52.6%          88.4%
seed 24  36        2     73     50.0%          89.9%
=======  ========  ====  =====  =============  =============

The five draws checked 73 of the 126 windows (57.9%), which hold 89.9% of the partition's signal wiring (192027 of
213509 um, vias and patches not counted). Seed 23 was the first draw to add fewer than 10 new windows, so the rule
for running seeds was met there, and no seed after 24 was run. Seed 24 had started beside seed 23 and added 2.

What stays unchecked
--------------------

The 53 windows that no draw took hold 10.1% of the signal wiring, none more than 1.7% (window 13,1, 128.8 to 138.7
um by 8.7 to 17.4 um). Of them, 34 lie in the columns over the SRAMs (0 to 2 and 18 to 20). They are not checked.

The 0.6 um surround was read from the clips, where the cut layers end 0.56 to 0.60 um past the window, and was not
taken from a document. A clip whose shapes lie wholly within 0.6 um of a window line cannot be placed, and fails.
The ``--box`` listing takes one column or row past the die when the box reaches the die's right or top edge. That
was found by reading the script and was not changed in this run.
