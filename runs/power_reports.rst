Power reports of run S7
=======================

``make power-reports`` on the outputs of ``make signoff`` run S7 (commit d7e8317), in the run's own
checkout, after both levels had passed sign-off (runs/signoff_runs.rst). The summary::

    Power reports at 1.25 times the workload's power, from build/signoff/srb_part (SIGNOFF PASS) and build/signoff/srb_top (SIGNOFF PASS)

    level     rail  power_mW current_mA scaled_mA  drop_% scaled_% budget_%  worst density, scaled
    srb_part  VDD     22.961    19.1342   23.9178  0.3293   0.4117      0.5  36.51% Metal1
    srb_part  VSS     22.961    19.1342   23.9178  0.0564   0.0705      0.5  22.33% Metal1
    srb_top   VDD    105.482    87.9019  109.8774  0.2997   0.3746      1.5  21.14% Metal1
    srb_top   VSS    105.482    87.9019  109.8774  0.3130   0.3912      1.5  27.11% Metal1
    Drops and currents scale with the load, so the scaled figures are the measured ones times 1.25.

    Activity
    srb_part  run test=workload (+test=workload +period_ns=9.708) on srb_tb.dut.u_part0, typ_1p20V_25C, window 1100000.00 to 1259046.00 ns, acquisition 100.0% of it, 100% of 47699 pins annotated
    srb_top   run test=workload (+test=workload +period_ns=9.708) on srb_tb.dut, typ_1p20V_25C, window 1100000.00 to 1259046.00 ns, acquisition 100.0% of it, 100% of 47757 pins annotated

    Merged upper grid at 1.25 times, fed from the taps only
    rail   grid_% share_% worst copy  total_% limit_%  worst density
    VDD    0.4496     1.5 u_part1      0.8613       2  7.46% TopMetal1 (top)
    VSS    0.4549     1.5 u_part1      0.5254       2  7.02% TopMetal1 (top)

    Taps at 1.25 times (mA), the top's run alone and the merged grid
    rail  layer           x_um      y_um     alone    merged
    VDD   TopMetal1      13.00    402.57   27.4750   24.7294
    VDD   TopMetal1      13.00   1230.15   31.0399   30.3812
    VDD   TopMetal1      13.00   2042.73   27.8970   26.1357
    VDD   TopMetal2    1784.16     13.78   16.5400   20.9406
    VDD   TopMetal2    2716.08     13.78    6.9301    8.6071
    VSS   TopMetal1      35.00    402.57   33.4868   24.9648
    VSS   TopMetal1      35.00   1230.15   27.3629   30.3366
    VSS   TopMetal1      35.00   2042.73   28.3250   26.1978
    VSS   TopMetal2    1784.16     39.78   14.5270   20.7230
    VSS   TopMetal2    2716.08     39.78    6.1738    8.4273

    Not in the sign-off outputs
    - A peak power. Sign-off gives the mean over the activity window, and the scaled figures rest on it.
    - The share of nets annotated. Sign-off counts pins.
    - srb_part's TopMetal1 current in its own run, where the pin straps are held at the supply.

    srb_part: CURRENT DENSITY PASS: worst 36.51% of the DC limit, bar 70%
    srb_top: CURRENT DENSITY PASS: worst 27.11% of the DC limit, bar 70%
    MERGED GRID PASS: drops within 1.5% and 2%, currents within 70% of the DC limit

Power is the mean over the workload run's acquisition window at the typical corner, which is
the peak workload (section Peak workload below), and the figures at 1.25 x rest on it. The
SRAMs' own power comes from the kit's Liberty at the typical corner.

Worst strap and via on every layer, as a share of the LEF's DC limit at 1.25 x
------------------------------------------------------------------------------

The partition's grid has no straps on Metal2 and Metal3, only the via stacks between its
Metal1 rails and its Metal4 and Metal5 straps, so those layers have no row of their own there.

``srb_part`` alone (``build/power_reports/srb_part/current_density.rpt``)::

    net    layer              limit  checked  over    worst  where
    VDD    Metal1          1 mA/um     73966     0   36.51%  (714.940, 393.120) to (717.095, 393.120), 0.1606 mA over 0.440 um of special wire
    VDD    Via1          0.4 mA/cut      867     0    7.19%  (1013.840, 393.120), 0.2878 mA through 10 cuts of via1_2_4000_440_1_10_410_410
    VDD    Via2          0.4 mA/cut      867     0    7.19%  (1013.840, 393.120), 0.2878 mA through 10 cuts of via2_3_4000_440_1_10_410_410
    VDD    Via3          0.4 mA/cut      867     0    7.19%  (1013.840, 393.120), 0.2878 mA through 10 cuts of via3_4_4000_440_1_10_410_410
    VDD    Metal4          2 mA/um      3360     0    0.43%  (1196.805, 95.780) to (1196.805, 99.450), 0.0240 mA over 2.810 um of via via4_5_2810_2000_4_6_480_480
    VDD    Via4          0.4 mA/cut     4419     0    7.19%  (1013.840, 393.120), 0.2878 mA through 10 cuts of via4_5_4000_440_1_10_410_410
    VDD    Metal5          2 mA/um      5676     0    0.46%  (1193.840, 95.780) to (1196.805, 95.780), 0.0185 mA over 2.000 um of special wire
    VDD    TopVia1       1.4 mA/cut     1707     0    5.14%  (1013.840, 393.120), 0.2878 mA through 4 cuts of via5_6_4000_440_1_4_840_840
    VDD    TopMetal1      15 mA/um      2300     0    0.00%  (1253.840, 718.560) to (1253.840, 724.430), 0.0000 mA over 4.000 um of special wire
    VSS    Metal1          1 mA/um     72888     0   22.33%  (1270.740, 389.340) to (1270.840, 389.030), 0.0581 mA over 0.260 um of pin u_hist/_0880_/VSS
    VSS    Via1          0.4 mA/cut      807     0    2.34%  (1103.840, 389.340), 0.0936 mA through 10 cuts of via1_2_4000_440_1_10_410_410
    VSS    Via2          0.4 mA/cut      807     0    2.34%  (1103.840, 389.340), 0.0936 mA through 10 cuts of via2_3_4000_440_1_10_410_410
    VSS    Via3          0.4 mA/cut      807     0    2.34%  (1103.840, 389.340), 0.0936 mA through 10 cuts of via3_4_4000_440_1_10_410_410
    VSS    Metal4          2 mA/um      3552     0    0.41%  (29.525, 99.450) to (29.525, 103.780), 0.0228 mA over 2.810 um of pin u_lookup/u_bank_even/u_macro/VSS!
    VSS    Via4          0.4 mA/cut     4359     0    2.34%  (1103.840, 389.340), 0.0936 mA through 10 cuts of via4_5_4000_440_1_10_410_410
    VSS    Metal5          2 mA/um      5724     0    0.40%  (23.840, 103.780) to (29.525, 103.780), 0.0161 mA over 2.000 um of special wire
    VSS    TopVia1       1.4 mA/cut     1695     0    1.67%  (1103.840, 389.340), 0.0936 mA through 4 cuts of via5_6_4000_440_1_4_840_840
    VSS    TopMetal1      15 mA/um      2307     0    0.00%  (983.840, 98.560) to (983.840, 103.780), 0.0000 mA over 4.000 um of special wire

``srb_top`` alone (``build/power_reports/srb_top/current_density.rpt``)::

    net    layer              limit  checked  over    worst  where
    VDD    Metal1          1 mA/um    106997     0   21.14%  (1897.850, 302.400) to (1898.070, 303.140), 0.0550 mA over 0.260 um of pin u_reg_core/u_rejected/count\[12\]_reg/VDD
    VDD    Via1          0.4 mA/cut     2368     0    1.88%  (1681.160, 778.680), 0.1054 mA through 14 cuts of via1_2_6000_440_1_14_410_410
    VDD    Metal2          2 mA/um      4736     0    1.25%  (2158.495, 196.560) to (2160.955, 196.560), 0.0072 mA over 0.290 um of via via2_3_6000_440_1_14_410_410
    VDD    Via2          0.4 mA/cut     2368     0    1.88%  (1681.160, 778.680), 0.1054 mA through 14 cuts of via2_3_6000_440_1_14_410_410
    VDD    Metal3          2 mA/um      4736     0    0.20%  (2158.495, 196.560) to (2160.955, 196.560), 0.0008 mA over 0.200 um of via via3_4_6000_440_1_14_410_410
    VDD    Via3          0.4 mA/cut     2368     0    1.88%  (1681.160, 778.680), 0.1054 mA through 14 cuts of via3_4_6000_440_1_14_410_410
    VDD    Metal4          2 mA/um      4736     0    0.06%  (1678.495, 778.680) to (1680.955, 778.680), 0.0003 mA over 0.290 um of via via4_5_6000_440_1_14_410_410
    VDD    Via4          0.4 mA/cut     2368     0    1.88%  (1681.160, 778.680), 0.1054 mA through 14 cuts of via4_5_6000_440_1_14_410_410
    VDD    Metal5          2 mA/um      4736     0    0.70%  (1678.495, 778.680) to (1680.740, 778.680), 0.0087 mA over 0.620 um of special wire
    VDD    TopVia1       1.4 mA/cut     2368     0    1.25%  (1681.160, 778.680), 0.1054 mA through 6 cuts of via5_6_6000_440_1_6_840_840
    VDD    TopMetal1      15 mA/um      7861     0   11.45%  (13.000, 402.570) to (17.900, 388.660), 27.4750 mA over 16.000 um of special wire
    VDD    TopVia2        10 mA/cut     2135     0    4.87%  (98.000, 1232.780), 6.8131 mA through 14 cuts of via6_7_4000_14000_7_2_1960_1960
    VDD    TopMetal2      16 mA/um     17258     0    6.65%  (17.900, 1238.660) to (28.840, 1232.780), 14.8875 mA over 14.000 um of special wire
    VSS    Metal1          1 mA/um    104531     0   27.11%  (1854.980, 374.220) to (1855.040, 374.715), 0.0705 mA over 0.260 um of pin clock_north7904/VSS
    VSS    Via1          0.4 mA/cut     2372     0    1.47%  (1671.160, 1168.020), 0.0824 mA through 14 cuts of via1_2_6000_440_1_14_410_410
    VSS    Metal2          2 mA/um      4744     0    1.33%  (1668.495, 774.900) to (1670.955, 774.900), 0.0077 mA over 0.290 um of via via2_3_6000_440_1_14_410_410
    VSS    Via2          0.4 mA/cut     2372     0    1.47%  (1671.160, 1168.020), 0.0824 mA through 14 cuts of via2_3_6000_440_1_14_410_410
    VSS    Metal3          2 mA/um      4744     0    0.24%  (1668.495, 774.900) to (1670.955, 774.900), 0.0010 mA over 0.200 um of via via3_4_6000_440_1_14_410_410
    VSS    Via3          0.4 mA/cut     2372     0    1.47%  (1671.160, 1168.020), 0.0824 mA through 14 cuts of via3_4_6000_440_1_14_410_410
    VSS    Metal4          2 mA/um      4744     0    0.05%  (1668.495, 336.420) to (1670.955, 336.420), 0.0003 mA over 0.290 um of via via4_5_6000_440_1_14_410_410
    VSS    Via4          0.4 mA/cut     2372     0    1.47%  (1671.160, 1168.020), 0.0824 mA through 14 cuts of via4_5_6000_440_1_14_410_410
    VSS    Metal5          2 mA/um      4744     0    0.55%  (1668.495, 1168.020) to (1670.740, 1168.020), 0.0068 mA over 0.620 um of special wire
    VSS    TopVia1       1.4 mA/cut     2372     0    0.98%  (1671.160, 1168.020), 0.0824 mA through 6 cuts of via5_6_6000_440_1_6_840_840
    VSS    TopMetal1      15 mA/um      7822     0   11.80%  (35.000, 2042.730) to (39.900, 2056.900), 28.3250 mA over 16.000 um of special wire
    VSS    TopVia2        10 mA/cut     2076     0    3.96%  (68.000, 1212.780), 5.5500 mA through 14 cuts of via6_7_4000_14000_7_2_1960_1960
    VSS    TopMetal2      16 mA/um     16840     0    6.39%  (39.900, 1218.660) to (48.840, 1212.780), 14.3125 mA over 14.000 um of special wire

Merged upper grid of the top and the four partitions, fed from the taps
(``build/power_reports/merged_grid.rpt``; the worst entry of each layer and level)::

    net    layer      level               limit  checked  over    worst  where
    VDD    TopMetal2  top             16 mA/um      2088     0    3.57%  11.4193 mA, (1741.160, 13.780) to (1784.160, 13.780), top TopMetal2 at y 13.78, 20.00 um
    VDD    TopVia2    top             10 mA/cut      407     0    1.24%  6.9433 mA, (13.000, 1232.780), 56 cuts, top to top
    VDD    TopVia2    partitions      10 mA/cut     1728     0    0.96%  1.3505 mA, (98.000, 1232.780), 14 cuts, u_part2 to top
    VDD    TopMetal1  top             15 mA/um      2746     0    7.46%  17.8951 mA, (13.000, 1230.150) to (13.000, 1232.780), top TopMetal1 at x 13.00, 16.00 um
    VDD    TopMetal1  partitions      15 mA/um      8448     0    2.31%  1.3863 mA, (1658.000, 282.780) to (1658.000, 283.500), u_part0 TopMetal1 at x 1658.00, 4.00 um
    VDD    TopVia1    top            1.4 mA/cut     2368     0    1.25%  0.1054 mA, (1681.160, 778.680), 6 cuts, top
    VDD    TopVia1    partitions     1.4 mA/cut     6828     0    5.14%  0.2878 mA, (1058.000, 396.900), 4 cuts, u_part0
    VSS    TopMetal2  top             16 mA/um      2030     0    3.35%  10.7201 mA, (1731.160, 39.780) to (1784.160, 39.780), top TopMetal2 at y 39.78, 20.00 um
    VSS    TopVia2    top             10 mA/cut      402     0    1.18%  6.6123 mA, (35.000, 1212.780), 56 cuts, top to top
    VSS    TopVia2    partitions      10 mA/cut     1674     0    0.84%  1.1789 mA, (68.000, 1212.780), 14 cuts, u_part2 to top
    VSS    TopMetal1  top             15 mA/um      2745     0    7.02%  16.8511 mA, (35.000, 1212.780) to (35.000, 1230.150), top TopMetal1 at x 35.00, 16.00 um
    VSS    TopMetal1  partitions      15 mA/um      8346     0    2.26%  1.3547 mA, (1628.000, 312.780) to (1628.000, 317.520), u_part0 TopMetal1 at x 1628.00, 4.00 um
    VSS    TopVia1    top            1.4 mA/cut     2372     0    0.98%  0.0824 mA, (1671.160, 1168.020), 6 cuts, top
    VSS    TopVia1    partitions     1.4 mA/cut     6780     0    1.67%  0.0936 mA, (1148.000, 393.120), 4 cuts, u_part0

Peak workload: power over 1 us sub-windows, and at the fast corner
------------------------------------------------------------------

The requirements define the peak workload as the testbench's sustained full-rate acquisition,
with every coincidence in an energy window (Ouarza-SRB requirements, section 3). That is the
acquisition window of the bench run ``test=workload``, which both sign-off runs of S7 count
(1,100,000 to 1,259,046 ns). The power above is therefore the peak workload's power, and the line
"A peak power" in the summary, like the open item taken from it, misread the definition.
``power_report.py`` now names the peak workload's power instead (commit abe086b). Two
further runs on S7's outputs show how flat the power is over that window and how it moves at the
fast corner. Both read S7's sign-off folders and final databases, with ``THREADS=3``.

``make power-windows`` (commit 70bc6a5; the table again at 552a169, unchanged) runs each
level's own power check once more on every whole 1 us sub-window, from a copy of the level's
configuration with the sub-window as ``power.from_ns`` and ``power.to_ns``. The top's copy holds
each partition copy at the partition's power in the same sub-window (``power.macro_mw``), where
sign-off takes the partition's own run. The 318 runs of the command took 5 h 9 min, one thread
each (about 220 s for a partition sub-window and 125 s for a top one). The table
(``build/power_windows/windows.rpt``)::

    level        windows   min_mW  min_at_ns  mean_mW   max_mW  max_at_ns spread_% signoff_mW mean/signoff
    srb_part         159   21.818    1100000   22.982   23.214    1198000     6.07     22.961       1.0009
    srb_top          159  100.915    1100000  105.583  106.531    1198000     5.32    105.482       1.0010

    srb_part: sign-off counted 1100000.0 to 1259046.0 ns (/var/cache/ouarza-srb/build_s7/signoff/srb_part); 159 sub-windows from 1100000.0 ns, the last 46.0 ns in none

The highest sub-window lies 1.1% above sign-off's figure at the partition and 1.0% at the top,
far inside the 25% that the IR and current-density figures add. The lowest is the first
sub-window, which opens with the first event that the link takes. We take its 5% shortfall to be
its first cycles, while the events are still on their way down the spine and through the
partitions' pipelines, but did not split it further to show this. Without it the partition
stays between 22.756 and 23.214 mW. The top's own cells draw 13.57 to 13.77 mW in every
sub-window, so the top's spread is that of its partitions.
Every partition figure is ``u_part0``'s activity, as in sign-off, and the top's runs carry the
command's note that the partition's power is only what ``power.macro_mw`` states.

``make power-fast`` (commit 552a169, 9 min 33 s) runs bench, power and ir on both levels at
``fast_1p32V_m40C`` from copies of the configurations with ``power.corner`` set, again with the
partition's run giving the top its partition power, and then the power reports of both corners.
The corner table (``build/power_fast/corners.rpt``)::

    level        corner            power_mW   VDD_%   VSS_% scaled_% density_%  layer
    srb_part     typ_1p20V_25C       22.961  0.3293  0.0564   0.4117     36.51  Metal1
    srb_part     fast_1p32V_m40C     28.377  0.3348  0.0572   0.4185     40.85  Metal1
    srb_part     fast / typical      1.236
    srb_top      typ_1p20V_25C      105.482  0.2997  0.3130   0.3912     27.11  Metal1
    srb_top      fast_1p32V_m40C    130.097  0.3053  0.3162   0.3953     31.20  Metal1
    srb_top      fast / typical      1.233

    grid         corner           rail  worst copy  total_% density_%
    merged       typical          VDD   u_part1      0.8613      7.46
    merged       typical          VSS   u_part1      0.5254      7.02
    merged       fast             VDD   u_part1      0.8766      8.36
    merged       fast             VSS   u_part1      0.5350      7.87

    srb_part: CURRENT DENSITY PASS: worst 40.85% of the DC limit, bar 70%
    srb_top: CURRENT DENSITY PASS: worst 31.20% of the DC limit, bar 70%
    MERGED GRID PASS: drops within 1.5% and 2%, currents within 70% of the DC limit

The fast corner draws 23% more power, and 12% more current at its 10% higher supply, so the
drops, taken as a share of 1.32 V, grow by only 1% to 2% of their value. The partition's worst
VDD drop goes from 3.95 mV to 4.42 mV. Every figure keeps its margin:

.. list-table::
   :header-rows: 1

   * - At 1.25 x
     - Limit
     - Typical (S7)
     - Fast
   * - Partition, static drop
     - 0.5%
     - 0.4117%
     - 0.4185%
   * - Top, static drop
     - 1.5%
     - 0.3912%
     - 0.3953%
   * - Merged upper grid, worst copy
     - 2%
     - 0.8613%
     - 0.8766%
   * - Current density, partition
     - 70%
     - 36.51%
     - 40.85%
   * - Current density, top
     - 70%
     - 27.11%
     - 31.20%
   * - Block power
     -
     - 105.5 mW
     - 130.1 mW

Not checked here: the sub-windows at the fast corner (the windows ran at the typical corner
only), glitch power (the activity comes from a simulation without cell delays), and the other
three partition copies' own activity. The fast corner's SRAM power comes from the kit's
``fast_1p32V_m55C`` Liberty, the only fast view of the macros, and the grid's resistances are the
kit's single set at both corners, with no derating to -40 C.

E1, fast corner
---------------

``make power-fast`` on release 1.1's ECO design (commit 3f98d6a, 9 min 1 s, ``THREADS=3``),
reading the sign-off folders ``srb_part_eco`` and ``srb_top_eco`` and the final databases of
run E1 in E1's build folder (``$E1`` below), with its output in this checkout's build folder::

    make power-fast THREADS=3 POWER_PART_SIGNOFF=$E1/signoff/srb_part_eco \
        POWER_TOP_SIGNOFF=$E1/signoff/srb_top_eco POWER_PART_DB=$E1/srb_part_eco/6_final.odb \
        POWER_TOP_DB=$E1/srb_top_eco/6_final.odb POWER_FAST_OUT=build/power_fast_e1

The copies of ``srb_part_eco.toml`` and ``srb_top_eco.toml`` name E1's databases, the
partition's views beside its database, and E1's partition sign-off report as the top's macro
report. Their design files are the patched sources in this checkout's ``build/eco_src``,
which ``diff -r`` finds equal to those in E1's build folder. The top's netlist and both start
databases (``frozen.start``) stay under this checkout's ``build/srb_top`` and
``build/srb_part``, which do not exist, and the GDS paths name the filled GDS, which E1's
folder predates. Bench, power and ir read none of these, since a check stops on a missing
file that it reads, as the first attempt did.

That first attempt (commit 912333e, 5 min 15 s) passed the partition, and the top's power and
ir stopped with::

    error run: macro.report: there is no file build/signoff/srb_part_eco/report.json

The ECO top names its partition's sign-off report, which the copy had left under this
checkout's build folder. ``power_runs.py config --block-signoff`` now moves it to the
partition's sign-off run that the top's own run read (commit 3f98d6a).

The corner table (``build/power_fast_e1/corners.rpt``)::

    level        corner            power_mW   VDD_%   VSS_% scaled_% density_%  layer
    srb_part_eco typ_1p20V_25C       22.970  0.3293  0.0563   0.4117     36.51  Metal1
    srb_part_eco fast_1p32V_m40C     28.384  0.3347  0.0571   0.4184     40.82  Metal1
    srb_part_eco fast / typical      1.236
    srb_top_eco  typ_1p20V_25C      105.523  0.2998  0.3131   0.3914     27.11  Metal1
    srb_top_eco  fast_1p32V_m40C    130.132  0.3054  0.3163   0.3954     31.20  Metal1
    srb_top_eco  fast / typical      1.233

    grid         corner           rail  worst copy  total_% density_%
    merged       typical          VDD   u_part1      0.8615      7.46
    merged       typical          VSS   u_part1      0.5255      7.02
    merged       fast             VDD   u_part1      0.8767      8.36
    merged       fast             VSS   u_part1      0.5351      7.87

    srb_part_eco: CURRENT DENSITY PASS: worst 40.82% of the DC limit, bar 70%
    srb_top_eco: CURRENT DENSITY PASS: worst 31.20% of the DC limit, bar 70%
    MERGED GRID PASS: drops within 1.5% and 2%, currents within 70% of the DC limit

The ECO adds 7 gates and removes 6, and every drop and density stays within 0.03 points of
S7's. The partition draws 0.007 mW more than S7's at the fast corner, yet its worst Metal1
density reads 40.82% against 40.85%. We did not trace which cells moved that strap's current.

.. list-table::
   :header-rows: 1

   * - At 1.25 x
     - Limit
     - E1, typical
     - E1, fast
     - S7, fast
   * - Partition, static drop
     - 0.5%
     - 0.4117%
     - 0.4184%
     - 0.4185%
   * - Top, static drop
     - 1.5%
     - 0.3914%
     - 0.3954%
     - 0.3953%
   * - Merged upper grid, worst copy
     - 2%
     - 0.8615%
     - 0.8767%
     - 0.8766%
   * - Current density, partition
     - 70%
     - 36.51%
     - 40.82%
     - 40.85%
   * - Current density, top
     - 70%
     - 27.11%
     - 31.20%
     - 31.20%
   * - Partition power
     -
     - 22.970 mW
     - 28.384 mW
     - 28.377 mW
   * - Block power
     -
     - 105.5 mW
     - 130.1 mW
     - 130.1 mW

The typical column is E1's own sign-off figures read again by the power reports. Not checked
for E1: the items listed for S7 above (glitch power, the other partition copies' own
activity, the SRAMs' fast view at -55 C and the grid's resistance at -40 C).

Release 1.1 over 1 us sub-windows
---------------------------------

``make power-windows`` ran on run R2's build (release 1.1: the ECO levels with fill), from
16:40 to 20:00 at commits 54bc046 to ba5698b, which change neither the power scripts nor the
configurations; the top's sub-windows read the sign-off folder of the top's run alone
(``release_1_1_eco.rst``). Until 54bc046, make named the sub-window rules with empty folders
(``flow/power.mk`` was read before the release was set), so S7's table above was made with the
folders given by hand. The partition's 159 runs went in two make runs side by side; the two
sub-windows that both started (102 and 103) were stopped and run once more alone. The databases
were given by absolute path, so that make would not look at the flow's stamps. The table
(``build/power_windows/windows.rpt``)::

    level        windows   min_mW  min_at_ns  mean_mW   max_mW  max_at_ns spread_% signoff_mW mean/signoff
    srb_part_eco     159   21.902    1100000   22.989   23.280    1222000     5.99     22.970       1.0009
    srb_top_eco      159  101.228    1100000  105.617  106.802    1222000     5.28    105.523       1.0009

The highest sub-window lies 1.35% above sign-off's figure at the partition and 1.21% at the
top, against 1.1% and 1.0% for release 1.0, and the lowest is again the first sub-window.
Both stay far inside the 25% that the IR and current-density figures add. The mean moved
by 0.03 mW at the top against release 1.0's table; this run did not look for the cause.
