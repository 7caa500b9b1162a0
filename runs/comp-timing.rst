..
   ==========================================================================
   comp-timing.rst
   Run P2: compression partition timing after placement
   ==========================================================================

======================================
Run P2: compression partition timing
======================================

1  Failing paths
================

Run P1 left the compression partition at -81 ps (a later rebuild of the
same RTL read -101 ps). The failing groups were the allocation result into
the op output flops (``a_used`` to ``op``), the queued descriptor into the
tile index (``m_desc`` to ``a_tile``), and the allocation masks into the
FMask and CMask macros' write pins.

2  Changes
==========

The target's settings (pitch, sample and fragment masks, the opaque and
fresh flags), the FMask zero bit and the forwarding flag are registered in
the tag stage, which takes the configuration multiplexers and the 128:1
zero-mask multiplexer out of the read stage. The allocator works one step a
fragment, each step taking the lowest eligible op and the lowest free slot
still unused, instead of a prefix count and compare chain. ``rst_n`` lands
on a local flop, because the 566 ps input budget left no room for its
fan-out (-93.6 ps), so the partition leaves reset one clock after the top.
The FMask plane buffer shrank from a plane to a beat.

3  Result
=========

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
WNS (ps)               -100.63     +9.67
TNS (ns)               -43.4       0
Cells                  39,797      34,253
Registers              7,619       6,840
=====================  ==========  ==========

The sustained run after a fast clear went from 984 to 1000 quads per
kcycle in the same change, because fast clear now keeps the target's CMask
and FMask lines as clean cleared lines instead of dropping them, so the
first quad into each tile no longer misses.

4  Not checked
==============

Hold after placement showed -6.8 ps on input-port flops, which the clock
tree stage repairs. No routing or sign-off has been run on this layout.
