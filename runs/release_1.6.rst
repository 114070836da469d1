Release 1.6: the 1.25 GHz speed grade
=====================================

Release 1.6 adds a second speed grade of the block, with core_clk at
1.25 GHz (800 ps) and ctl_clk and each fclk at 625 MHz. It is built beside
the released 1.125 GHz design by the same stage scripts from the same
sources, which read the grade's settings (flow/grades/1250.tcl). The two
levels are pnrc_chan-1250 and pnrc_top-1250, built in build/pnrc_chan_1250
and build/pnrc_top_1250.

Trial placement
---------------

Both levels were synthesized at 800 ps with the released settings, LVT and
RVT cells only, and placed with scan registers, clock gates, 5% OCV and
27 ps of setup uncertainty (``make GRADE=1250 chan-clock`` and ``make
GRADE=1250 LAYOUT_VIEWS=views/release_1.2 top-clock``). The partition had
the most rows that the fixed top outline allows (296). The top read
release 1.2's partition abstract and models, since the grade's partition
did not exist yet, so its crossings are timed through those models.
flow/class_paths.tcl sorted every setup endpoint at SS within 200 ps of
failing by class and gave the worst of each, once after placement with
ideal clocks and once after the clock stage (trees, lane delays, repair at
SS and FF) on estimated wires.

Partition, worst setup slack at SS (ps):

=========================  =========  ===========
Class                      Placed     Clock stage
=========================  =========  ===========
u_fit                      +10.7      +17.8
u_filter                   +14.2      +28.4
u_edge                     +33.1      +37.2
u_buffer                   +127.2     +108.3
port registers             +40.9      +50.9
input core_rst_n           +23.4      +20.7
input cfg_row_write        +138.4     +33.8
input cfg_frame_count      +144.5     +48.0
output sts_frame_phase     +51.0      +31.9
output sts_overflow        +72.5      +47.9
output res_slope           +84.7      +59.9
adc lane inputs            +193.9     over 200
=========================  =========  ===========

Top, worst setup slack at SS (ps):

=========================  =========  ===========
Class                      Placed     Clock stage
=========================  =========  ===========
SRAM inputs                -49.1      +30.3
SRAM outputs               +109.9     +45.0
u_bin_tracker              +107.9     +50.8
u_switch                   +109.6     +62.7
u_memory_access            +123.9     +67.5
u_frame_phase              +143.9     +67.8
partition outputs          +128.4     +73.1
partition inputs           +149.8     +103.5
adc lane inputs            -19.5      +98.7
marker input               over 200   +148.0
ctl_clk handshake          over 200   +163.3
herald output              over 200   +184.5
=========================  =========  ===========

The two failing classes of the placed top are settled by the clock stage
as in the released top: the SRAM write data into u_hist3 (-49.1 ps) is
met once each SRAM's clock pin is balanced to the registers around it, and
the lane inputs (-19.5 ps, 132 endpoints) once the lane delay cells and the
fclk trees are built. After the clock stage no class fails at either level:
the partition's worst is u_fit at +17.8 ps and the top's the SRAM write data
at +30.3 ps. No SLVT cell, placement region, useful skew or RTL change was
called for by these paths, so the grade keeps the released settings and
RTL.
