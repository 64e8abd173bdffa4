boundary-clock-1: clock paths of the worst boundary paths and the cost of the derates
=====================================================================================

Flat setup at SS passes by 0.3 ps on ``ld_data[118]`` into P3's
``row_data[118]``, and the top's registers sit about 511 ps behind the
``clk`` port. This run measured how much of the clock path the worst
boundary paths share between launch and capture, and what the OCV derates
cost them. It read the sign-off netlists and the stitched parasitics of
release 1.0 and ran ``flow/checks/boundary_clock.tcl`` in flat timing's
session, one sta session for func SS and one for func FF::

    make boundary-clock CHECK_DIR=build/h_cppr BOUNDARY_SPEF_DIR=build/checks THREADS=4

The two sessions took 3 min 42 s and 4 min 6 s at 4 threads (7 min 49 s in
all), most of it reading the stitched SPEF. Flat timing's report and
figures, written again in the same sessions, are byte for byte those of the
release's flat timing.

The launch and capture clock paths of every boundary path part at the
``clk`` port. The top's registers are clocked through the delay line
(``clock_delay_3`` to ``clock_delay_9``) and the tree behind it, and each
partition through its own trunk from the port, so no buffer is common to
both. sta gives no credit at the port (CRPR 0.0 on all 16 paths), and the
5% derate is charged on about 1,030 ps of clock path at SS on the worst
setup path. The expanded report of that path, trimmed::

     9.4    9.4 ^ clk (in)
    30.0   39.3 ^ clock_delay_3/Y (BUFx4_ASAP7_75t_L)
    43.6  214.7 ^ clock_delay_9/Y (BUFx4_ASAP7_75t_L)
    58.9  273.6 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
    37.8  563.4 ^ clkbuf_leaf_176_clk_regs/Y (BUFx8_ASAP7_75t_L)
     0.5  563.9 ^ ld_data[118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    90.9  654.9 v ld_data[118]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    78.0 1165.7 ^ wire8595/Y (BUFx12f_ASAP7_75t_R)
    71.2 1236.9 ^ u_part3/hold7547/Y (BUFx2_ASAP7_75t_R)
     1.5 1345.6 ^ u_part3/row_data[118]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         1345.6   data arrival time

   941.0  941.0   clock clk (rise edge)
     6.8  947.8 ^ clk (in)
    27.1  974.8 ^ clkbuf_macro_7_trunk_0/Y (BUFx12_ASAP7_75t_L)
    56.1 1145.6 ^ clkbuf_macro_7/Y (BUFx12_ASAP7_75t_R)
    36.1 1181.7 ^ u_part3/delaybuf_14_clk/Y (BUFx12_ASAP7_75t_L)
    29.7 1407.0 ^ u_part3/clkbuf_leaf_144_clk_regs/Y (BUFx8_ASAP7_75t_L)
     0.8 1407.7 ^ u_part3/row_data[118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -28.0 1379.7   clock uncertainty
     0.0 1379.7   clock reconvergence pessimism
   -33.8 1345.9   library setup time
            0.3   slack (MET)

The derate cost is the slack change when every timing derate is set to 1.0
in the same session, on the same pins: first the clock paths' derates alone,
then all of them. The tables as the script wrote them
(``boundary_clock_func_ss.txt`` and ``boundary_clock_func_ff.txt``)::

    worst setup paths across the partition boundary, func mode at SS
    CRPR on (same_pin), times in ps, clock arrivals from the clock edge
                                 clock arrival      common pin        slack change, derate off
    partition direction   slack  launch capture  launch capture   CRPR   total   clock    data  common pin
    u_part0  in           65.3   544.5   459.1     9.4     6.8    0.0    85.4    50.1    35.3  clk (port)
    u_part0  out         373.4   522.8   481.4     9.3     6.8    0.0    72.8    50.2    22.6  clk (port)
    u_part1  in          166.2   544.5   466.8     9.4     6.8    0.0    81.4    50.5    30.9  clk (port)
    u_part1  out         563.4   531.7   481.4     9.3     6.8    0.0    64.0    50.7    13.3  clk (port)
    u_part2  in          255.7   563.9   464.3     9.4     6.7    0.0    76.2    51.3    24.9  clk (port)
    u_part2  out         416.5   528.5   481.7     9.3     6.8    0.0    70.1    50.5    19.6  clk (port)
    u_part3  in            0.3   563.9   466.7     9.4     6.8    0.0    88.6    51.4    37.2  clk (port)
    u_part3  out         186.5   531.5   483.1     9.3     6.8    0.0    81.8    50.7    31.0  clk (port)

    worst hold paths across the partition boundary, func mode at FF
    CRPR on (same_pin), times in ps, clock arrivals from the clock edge
                                 clock arrival      common pin        slack change, derate off
    partition direction   slack  launch capture  launch capture   CRPR   total   clock    data  common pin
    u_part0  in          100.6   279.5   354.3     3.6     4.8    0.0    41.5    31.6     9.9  clk (port)
    u_part0  out          93.9   292.4   334.8     3.6     4.8    0.0    39.2    31.3     7.8  clk (port)
    u_part1  in           65.3   290.2   342.4     3.6     4.8    0.0    38.4    31.6     6.8  clk (port)
    u_part1  out          11.6   291.4   334.8     3.6     4.8    0.0    34.9    31.3     3.6  clk (port)
    u_part2  in           73.3   289.0   353.6     3.6     4.7    0.0    40.0    32.0     7.9  clk (port)
    u_part2  out          48.7   306.0   334.7     3.5     4.8    0.0    36.6    32.0     4.5  clk (port)
    u_part3  in          101.2   288.9   348.2     3.6     4.8    0.0    40.9    31.8     9.1  clk (port)
    u_part3  out         140.9   306.3   328.0     3.6     4.8    0.0    40.8    31.7     9.1  clk (port)

=====================  ===================================  =====  ===========  ========  =======
Check                  Worst path                           Slack  Derate cost  On clock  On data
=====================  ===================================  =====  ===========  ========  =======
setup, func SS         ``ld_data[118]`` into P3             0.3    88.6         51.4      37.2
hold, func FF          P1's ``status[11]`` to               11.6   34.9         31.3      3.6
                       ``u_return.low_status[11]``
=====================  ===================================  =====  ===========  ========  =======

The clock part is about 51 ps at SS and 32 ps at FF on every path, and it
is the most that a later common point could return. The top's paths into
the output strip, which share the delay line as far as ``clock_delay_9``,
get 25.7 ps of credit there at SS in the same report. The integration
notes carry the figures (Clock paths across the boundary).

The script fails when an input is missing, a path is not found, a path
changes its pins when held to them, or the expanded report cannot be read.
A missing SPEF stopped make before sta started, and the script, run
directly on it, exited with code 1. Setup at FF, hold at SS, shift mode and
TT were not examined.
