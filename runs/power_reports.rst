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

Power is the mean over the workload run's acquisition window at the typical corner, not a
measured peak, so the figures at 1.25 x rest on that mean. The SRAMs' own power comes from
the kit's Liberty at the typical corner.
