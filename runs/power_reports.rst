Power reports of run S6
=======================

``make power-reports`` on the outputs of ``make signoff`` run S6 (commit 52ad28a), in the run's own
checkout. Neither level signed off in S6 (runs/signoff_runs.rst), so these are the figures
of its routed databases, not of a signed-off design. The summary::

    Power reports at 1.25 times the workload's power, from build/signoff/srb_part (SIGNOFF FAIL) and build/signoff/srb_top (SIGNOFF FAIL)
    
    level     rail  power_mW current_mA scaled_mA  drop_% scaled_% budget_%  worst density, scaled
    srb_part  VDD     22.950    19.1254   23.9067  0.3279   0.4099      0.5  36.22% Metal1
    srb_part  VSS     22.950    19.1254   23.9067  0.0563   0.0703      0.5  22.06% Metal1
    srb_top   VDD    105.589    87.9908  109.9885  0.3051   0.3814      1.5  26.45% Metal1
    srb_top   VSS    105.589    87.9908  109.9885  0.4424   0.5530      1.5  26.36% Metal1
    Drops and currents scale with the load, so the scaled figures are the measured ones times 1.25.
    
    Activity
    srb_part  run test=workload (+test=workload +period_ns=9.708) on srb_tb.dut.u_part0, typ_1p20V_25C, window 1100000.00 to 1259046.00 ns, acquisition 100.0% of it, 100% of 47688 pins annotated
    srb_top   run test=workload (+test=workload +period_ns=9.708) on srb_tb.dut, typ_1p20V_25C, window 1100000.00 to 1259046.00 ns, acquisition 100.0% of it, 100% of 47693 pins annotated
    
    Merged upper grid at 1.25 times, fed from the taps only
    rail   grid_% share_% worst copy  total_% limit_%  worst density
    VDD    0.4496     1.5 u_part1      0.8595       2  7.45% TopMetal1 (top)
    VSS    0.4548     1.5 u_part1      0.5251       2  7.01% TopMetal1 (top)
    
    Taps at 1.25 times (mA), the top's run alone and the merged grid
    rail  layer           x_um      y_um     alone    merged
    VDD   TopMetal1      13.00    402.57   27.5000   24.7382
    VDD   TopMetal1      13.00   1230.15   30.9950   30.3506
    VDD   TopMetal1      13.00   2042.73   27.9135   26.1533
    VDD   TopMetal2    1784.16     13.78   16.5913   20.9918
    VDD   TopMetal2    2716.08     13.78    6.9929    8.6718
    VSS   TopMetal1      35.00    402.57   33.4964   24.9756
    VSS   TopMetal1      35.00   1230.15   27.3198   30.3061
    VSS   TopMetal1      35.00   2042.73   28.3375   26.2119
    VSS   TopMetal2    1784.16     39.78   14.5852   20.7763
    VSS   TopMetal2    2716.08     39.78    6.2513    8.5210
    
    Not in the sign-off outputs
    - A peak power. Sign-off gives the mean over the activity window, and the scaled figures rest on it.
    - The share of nets annotated. Sign-off counts pins.
    - srb_part's TopMetal1 current in its own run, where the pin straps are held at the supply.
    
    srb_part: CURRENT DENSITY PASS: worst 36.22% of the DC limit, bar 70%
    srb_top: CURRENT DENSITY PASS: worst 26.45% of the DC limit, bar 70%
    MERGED GRID PASS: drops within 1.5% and 2%, currents within 70% of the DC limit
