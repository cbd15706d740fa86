DRC windows of release 1.2's draws
==================================

The sign-off's DRC runs on 141 of the top's 704 windows in each draw, and ``--seed`` draws others. Its report names
neither the windows nor the seed: ``report.json`` gives the rules run and the markers, and the clips
``drc/window0.gds`` to ``window140.gds`` are numbered in the order of the draw, with the same names in every draw.
Run ``drc-windows-1`` finds each draw's windows from where its clips lie (``scripts/drc_windows.py``). The die,
439.128 x 151.740 um, is divided into 44 x 16 equal windows, as many as 10 um steps need along each side, and each
clip's centre falls within 0.28 of a window's pitch from the centre of one window, a different one for each clip of
a draw.

============================  ========  ====  =====  ======
Draw of the top's GDS 372d31  Windows   New   Union  Share
============================  ========  ====  =====  ======
default (signoff-clean-8)     141       141   141    20.0%
seed 12                       141       67    208    29.5%
seed 13                       141       47    255    36.2%
seed 14                       141       42    297    42.2%
seed 15                       141       27    324    46.0%
============================  ========  ====  =====  ======

The five draws of release 1.2 thus checked 324 of the 704 windows, and 380 were never checked. Each new seed added
fewer new windows than the one before (67, 47, 42, 27), so the draws overlap more than independent uniform draws
would. The windows come from the clips' places and are not a field of the report.
