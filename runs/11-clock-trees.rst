Clock trees of the third pass
============================

Run 10's trees put clk_fe 145 to 190 ps after clk_ck, which cost 9,939 hold buffers. Run 11 designs the trees
from the figures. Every trial below was judged at the clock-tree stage with ``make clock-figures`` or a probe
of the same timer settings on ``4_1_tree.odb`` (slow corner, functional constraints, placement parasitics
with clock wires as M5), before any routing. Trials A to F used run 10's placement, the rest run 11's.

Targets
-------

The windows of the specification set one latency for each tree. clk_fe must reach the front-end port
registers between 340 and 420 ps, and clk_ck must stay within 80 ps of it at the crossings and below 350 ps
itself, so clk_ck was aimed at 300 to 340 ps and clk_fe at 360 to 400 ps. clk_dfi sits between them at about
350 ps, which its divider and mux give without padding. In shift mode every tree takes clk_ck and the divided
trees skip their dividers, which puts the mean of all registers near 320 ps. hclk and clk_pt were aimed
there, since their port registers are timed against that mean in shift mode.

Where run 10's clk_fe went
--------------------------

On run 10's tree the tree builder gave each of clk_fe's 92 clock gates a subtree of two to four levels, built
a tree of four to nine levels down to the gates, and padded the free branch with 29 delay buffers to match
(``CTS-0036 inserted 54 delay buffers`` for clk_fe in a later trial). ``-delay_buffer_derate`` had not
changed that (run 9). The gated branch was the long one because the registers of one gate are spread over
the front-end band: a line quarter's 144 registers span up to 60 by 90 um.

==========  ==========================================================  ================  ==============  ========
trial       change                                                      clk_fe free (ps)  clk_fe gated    gated
                                                                                          (ps)            slew (ps)
==========  ==========================================================  ================  ==============  ========
run 10      stock tree, 29 delay buffers on the free branch             431 to 464        410 to 476      --
v1          delay buffers taken out after the tree                      356 to 389        384 to 477      --
v2          v1, gates driving their registers (up to 40) or one leaf    356 to 389        350 to 471      --
            level, ICGx8DC
v3          v2, the front-end gates' clock from a register-tree net     466 to 497        404 to 519      --
            near 250 ps
A to C      v1, gates cloned after the tree for every 20 to 30          356 to 401        366 to 551      283
            registers
D to F      gates cloned before the tree for every 8 or 12 registers,   358 to 393        383 to 457      116 to 164
            by halves of their spread
G, H        D to F on run 11's placement, gate tree in clusters of 16   366 to 397        369 to 481      234 to 244
I to K      registers grouped by nearest centre                         366 to 395        351 to 457      129 to 188
L           K with groups halved when 50% over size, ICGx5, 12 a gate   367 to 394        364 to 427      82
==========  ==========================================================  ================  ==============  ========

Feeding the gates from the register tree (v3) loaded its root and delayed the free branch. Clones made after
the tree overloaded the gates' own tree (clock-pin slew 283 ps), so they are made before it, and the tree
builder then balances the gates' tree itself. A few registers far from the rest of their gate were what
kept the slew high in D to K; grouping by nearest centre gives them a gate of their own.

The build
---------

- clk_fe's gates are cloned before the tree, about one for every 12 registers (424 clones of 92 gates), each
  at the centre of its group; after the tree each drives its registers directly as an ICGx5, and the free
  branch's delay buffers are taken out (flow/cts_pre.tcl, flow/cts_post.tcl).
- The gates' tree is built in clusters of up to 16 within 60 um (``-macro_clustering_size 16``), against the
  stock clusters of 4.
- A root buffer at the pin drives the dividers and the bypass muxes' clk_ck inputs, so that no register hangs
  on the port's net.
- clk_ck runs two BUFx12f stages after its root; hclk two HB4xp67 delay cells after its mux and clk_pt one,
  each on the tree builder's clones of the mux too (a clone of the clk_pt mux in an earlier trial put half of
  clk_pt 150 ps early).
- The macros' read clocks are fed through two buffers from a net one level above the early nets of clk_dfi,
  and every macro feed is then moved to the tree net whose arrival lands nearest 12 ps ahead of the mean of
  the registers that the macro talks to.

Figures at the tree stage (run 11)
----------------------------------

``make clock-figures`` on run 11's ``4_1_tree.odb``, slow corner, placement parasitics:

=========================  ================  ==============  ================  =======
figure                     target            run 10 (final)  run 11 tree       verdict
=========================  ================  ==============  ================  =======
clk_ck insertion           at most 350       261 to 306      301 to 341        pass
clk_dfi insertion          at most 420       309 to 352      310 to 362        pass
clk_fe insertion           at most 420       406 to 507      364 to 423        miss by 3
skew in each domain        at most 80        45 / 44 / 101   40 / 52 / 59      pass
clk_ck and clk_dfi         within 80         -68 to 72       -30 to 41         pass
clk_ck and clk_fe          within 80         132 to 240      -77 to 78         pass
clk_fe at port registers   380 +/- 40        419 to 507      370 to 396        pass
macro clock pins           -30 to +5         2 of 20         13 of 20          miss
=========================  ================  ==============  ================  =======

The domain figures count the macros' clock pins as sinks from this run on. Seven macro pins lie between 32
ps early and 18 ps late; their feed is moved by an estimate of the wire's delay, which a second pass made
worse rather than better (run 11 trial, not kept).

Hold repair after the tree
--------------------------

The four sessions (slow and fast, functional and shift) inserted 1,512, 206, 2,029 and 617 hold buffers
(4,364 in all, against 9,939 in run 10). By group, at the fast corner on the tree before repair: the macros'
write data and address pins (about 50 ps of hold each at every corner in the macro's view), the pass-through
inputs (288, whose port budget counts from the earliest arrival of the clock at the reference register
and the latest at the capturing one, so that the derates on a 320 ps tree cost about 40 ps), shift paths
inside clk_fe now that neighbouring registers hang on different gates (293), and the clk_ck and clk_dfi
crossings into clk_fe that the 80 ps skew allows (about 160). Two clock-generator registers behind the
dividers need 170 ps, since the dividers stand at the root. That is more than the few hundred the trees alone
would leave, and the macros' hold requirement sets most of it.
