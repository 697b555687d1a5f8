Clock tree
==========

These runs built the ``clk_core`` tree on the placement of commit 04dc96a
(42,684 cells) and read it at the slow corner (ss, 1.60 V, 100 C) and the
fast corner (ff, 1.95 V, -40 C) with placement parasitics. Each figure is the
late arrival from the pin, derates included, over every register and SRAM
clock pin of ``clk_core``, with the timer holding one corner at a time. The
specification asks for at most 3.5 ns of insertion delay and 0.7 ns of skew.

Tree builder alone
------------------

The tree builder, started from the pin with a skew bound of 0.5 ns, gave an
even tree that is too slow at the slow corner. Its deepest path has six
stages of ``clkbuf_16`` and ``clkbuf_4`` of 0.4 to 0.8 ns each, and the
clock gates sit on the fourth.

.. code-block:: text

   0.71 ^ clkbuf_0_clk_core/X
   1.47 ^ clkbuf_1_0_0_clk_core/X
   2.14 ^ clkbuf_3_1__f_clk_core/X
   2.69 ^ clkbuf_leaf_1_clk_core/X
   3.17 ^ clkbuf_7_46__f_clk_core/X
   3.57 ^ clkbuf_leaf_384_clk_core/X

A trunk of the floorplan
------------------------

The trunk follows the channels. A root buffer at the pin drives a hub of feed
buffers in the column gap halfway up the die, one feed for each of the six
channels. Each feed drives one wire up or down the gap to its channel, where a
west and an east rib buffer carry the clock along it. The feeds pair up about
the hub (254 and 260 um, 774 and 782 um, 1288 um), so the two halves match.

The first trunk ended in 30 taps, one at each crossing of a channel with the
strips, the column middles and the gap, and left the clock gates on their
taps' trees. The gated trees then came a stage and a half after the rest,
because each ``sdlclkp`` and the three levels that the tree builder puts
behind it add about 1.2 ns. Moving the gates up to the ribs, then onto feeds
of their own, and taking the strongest gate (``sdlclkp_4``) cut that to
about 0.5 ns. Taps of over 200 sinks still got three levels below them where
others got one or two. Ending the trunk at the ribs and letting the tree
builder take each rib whole gave trees of even depth. A last pass adds a
``clkbuf_2`` ahead of each leaf net whose registers are clocked more than
0.3 ns ahead of the latest register of the tree as built (425 buffers in
four rounds).

======================================= ========== ========== ========= =========
tree                                    earliest   latest     spread    fast
                                        (ns)       (ns)       (ns)      spread
======================================= ========== ========== ========= =========
tree builder alone, skew bound 0.5 ns   3.44       3.93       0.49      0.18
30 taps, gates on the ribs              2.42       3.88       1.46
hub folded into the root's wire         2.23       3.68       1.45
gates on feeds of their own             2.25       3.62       1.37
taps of at most 200 sinks               2.37       3.93       1.56
ribs as the trees' roots                2.48       3.46       0.98
ribs as roots, with the balance pass    3.02       3.37       0.35      0.21
======================================= ========== ========== ========= =========

The last row meets both targets with placement parasitics, at 3.37 ns and
0.35 ns at the slow corner and 1.27 to 1.48 ns at the fast one. Timing
repair after the tree, with the constraints read again so that the port
budgets follow it, left a setup slack of +0.75 ns and a hold slack of
+0.05 ns at placement, with 414 hold buffers.

``clk_reg`` has a small tree from its pin, with five clock gates of its
own. The same balance pass serves it.

The routed figures, read by ``make clock-tree`` from the extracted layout,
are in the record of the first whole sign-off run.
