..
   =====================================================================
   r22_synthesis_target.rst : tighter ABC target and rebuffering, rejected
   =====================================================================

=====================================================
r22: tighter ABC target and rebuffering, rejected
=====================================================

1. Run
======

Two placement runs of the RTL of commit afc2ecd, which registers the
coefficient read-back words in the lanes (record r21, section 4), with
eight threads and a flow changed in the run's own copy only:

- ABC's delay target at 4,000 ps in place of the core period, since ABC
  sees no wire and no repair buffer, and in r20 those took 1.9 ns of the
  tap product's 8.4 ns;
- setup repair at placement, at the tree and at global route aimed at
  0.25 ns of slack in place of 0;
- in the second run only, ``buffer`` added to the repair moves.

The first run went on through the clock tree. The second was stopped in
the tree stage once the first had shown the result. Neither picture was
kept, and the build folders were reused by run r23.

2. Result
=========

The table compares the placement and tree reports with those of run
r20's flow (slow corner, kit's cell Liberty, flow's own estimate, ideal
clocks at placement).

=========================================  ====================  ====================  ====================
Figure                                     r20                   r22, first run        r22, second run
=========================================  ====================  ====================  ====================
Setup before placement repair              -1.361 ns             -1.969 ns             -1.969 ns
Placement, WNS / TNS / failing             -0.147 / -0.29 / 6    -0.687 / -4.03 / 13   -0.542 / -4.64 / 18
Tree, WNS / TNS / failing                  +0.056 / 0 / 0        -0.441 / -1.54 / 6    not run
Design area after the tree                 2,204,462 um2         2,210,749 um2         not run
=========================================  ====================  ====================  ====================

ABC's own estimate of the longest lane path fell from 5,151 ps to 4,805
ps with 0.04% more cell area, but the placed tap products came out 0.6
ns later: the tighter target gave larger cells on the multiplier cones
and more load on their nets, which ABC does not see. Repair at the
higher margin could not recover that, and rebuffering helped only at
placement. Every failing endpoint in both runs was a tap product.

3. Outcome
==========

Both changes were dropped. The tap product is fixed at its cause in
run r23, where the product leaves E3 as two carry-save rows and the
carry chain moves to E5.
