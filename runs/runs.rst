.. ==============================================================================
.. runs.rst : table of the flow runs
.. ==============================================================================

=====================
Runs of the flow
=====================

Each row is a run of the flow that decided something. Slack is setup at the
slow corner with ideal clocks, 5% OCV and 0.25 ns of uncertainty. Hold,
overflow and DRC are not measured before the clock tree and routing, so those
columns stay empty until a run reaches them. Area is the standard-cell area
at the stage reached, SRAMs and engines left out (engine: design area
1,495,815 um2 less 487,735 um2 of SRAMs; top: 12,794,396 um2 less the four
engines, the PLL and the reorder SRAM).

========  ===========  ====================  =========  ==========  ========  =========  ====  ============  ==============================
Level     Run          Stage reached         WNS (ns)   TNS (ns)    Hold      Overflow   DRC   Area (um2)    Record
========  ===========  ====================  =========  ==========  ========  =========  ====  ============  ==============================
engine    first RTL    detailed placement    -0.03      -0.05       not run   not run    --    1,108,213     engine outline record
engine    second RTL   global placement      stopped    stopped     not run   not run    --    1,252,454     engine outline record
engine    trial 2,000  detailed placement    +0.24      0.00        not run   not run    --    1,252,440     engine outline record
engine    1,900 x      detailed placement    +0.30      0.00        not run   not run    --    1,008,080     engine outline record
          1,600
engine    gate fix     detailed placement    +0.30      0.00        not run   not run    --    1,008,080     flow gate record
top       old plan     detailed placement    +0.16      0.00        not run   not run    --    not kept      top placement record
top       scaled plan  detailed placement    0.00       0.00        not run   not run    --    555,074       top placement record
engine    first pass   sign-off run          +0.27      0.00        +0.016    0          0     1,160,400     first pass record
top       first pass   clock tree            -0.88      -17.81      -0.11     not run    --    not kept      first pass record
top       first pass   global route          stopped    stopped     --        229        --    not kept      first pass record
top       SRAM moved   global route          -23.16     -4,022.81   -13.26    0          --    not kept      second pass record
top       Metal4 clk   global route          -20.43     not kept    -4.44     0          --    not kept      second pass record
engine    second pass  sign-off run          +0.34      0.00        +0.013    0          0     1,155,900     second pass record
top       second pass  sign-off run          -0.40      -6.18       -1.24     0          --    670,400       second pass record
engine    CTS trials   clock tree            +0.11 to   0.00        +0.08     not run    --    see record    third pass record
                                             +0.15
engine    third pass   sign-off run          +0.30      0.00        +0.021    0          0     1,130,397     third pass record
top       third pass   sign-off run          -0.36      -14.91      -0.58     0          27    693,349       third pass record
top       final top    sign-off run          -0.28      -10.1       -0.92     0          14    see record    third pass record
engine    trial, not   final stage           +0.62      0.00        +0.01     0          --    1,179,264     third pass record
          kept
engine    fourth pass  sign-off run          +0.46      0.00        +0.014    0          0     1,181,300     fourth pass record
top       ECO trial    ECO repair            -0.02      0.00        +0.05     --         --    not kept      fourth pass record
top       fourth pass  sign-off run          +0.04      0.00        +0.021    0          0     711,520       fourth pass record
top       CTS trial    clock tree            -14.74     -15.61      -0.08     not run    --    not kept      fifth pass record
engine    fifth pass   sign-off run          +0.60      0.00        +0.045    0          0     1,186,676     fifth pass record
top       ECO round 1  final stage           -0.04      -0.04       +0.04     0          --    see record    fifth pass record
top       fifth pass   sign-off run          -0.04      -0.04       +0.050    0          1     730,076       fifth pass record
top       ECO trial    final stage           +0.01      0.00        +0.05     --         0     not kept      sixth pass record
top       SDC at load  global route          -0.53      -28.52      +0.06     0          --    not kept      sixth pass record
top       sixth pass   global route          -0.22      -5.06       +0.08     0          --    see record    sixth pass record
top       ECO sizing   final stage           -0.08      -0.64       +0.05     0          --    not kept      sixth pass record
          round 3
top       sixth pass   sign-off run          +0.07      0.00        +0.052    0          0     733,246       sixth pass record
top       ECO round 4  final stage           +0.07      0.00        +0.05     0          --    see record    seventh pass record
top       seventh      sign-off run          +0.07      0.00        +0.049    0          0     733,355       seventh pass record
          pass
engine    clean        sign-off run          +0.60      0.00        +0.045    0          0     1,186,676     seventh pass record
          checkout
top       clean        sign-off run          +0.07      0.00        +0.049    0          0     733,355       seventh pass record
          checkout
top       ECO 1 try    edit round            +0.07      0.00        +0.05     0          --    not kept      ECO 1 record
top       ECO 1        edit round            +0.07      0.00        +0.05     0          --    see record    ECO 1 record
top       ECO 1        timing round          +0.07      0.00        +0.05     0          --    see record    ECO 1 record
top       ECO 1, two   sign-off run          +0.07      0.00        +0.050    0          0     722,030       ECO 1 record
          rounds
top       ECO 1        dec_clk round         +0.07      0.00        +0.05     0          --    see record    ECO 1 record
top       ECO 1        sign-off run          +0.07      0.00        +0.052    0          0     722,030       ECO 1 record
top       ECO 1        release run           +0.07      0.00        +0.052    0          0     722,030       ECO 1 record
engine    ECO 1 clean  sign-off run          +0.60      0.00        +0.045    0          0     1,186,676     ECO 1 record
          checkout
top       ECO 1 clean  sign-off run          +0.07      0.00        +0.049    0          0     733,355       ECO 1 record
          checkout
top       ECO 1 clean  sign-off run,         +0.07      0.00        +0.052    0          0     722,030       ECO 1 record
          checkout     ECO configuration
engine    NM 12,       global placement      --         --          not run   not run    --    927,354       trial synthesis at NM = 12
          old outline
engine    NM 12,       global route          +0.02      0.00        +0.08     0          --    1,050,950     trial synthesis at NM = 12
          old outline
engine    r2 first     global route          +0.08      0.00        +0.08     0          --    1,053,033     release 2.0 first pass record
          pass
engine    r2 first     final stage           +0.57      0.00        +0.04     0          --    1,053,044     release 2.0 first pass record
          pass
engine    density      global placement      +0.31      --          not run   not run    --    not kept      release 2.0 first pass record
          0.52
engine    density      final stage           +0.52      0.00        -0.02     0          --    1,064,536     release 2.0 first pass record
          0.48
top       r2 first     global route          -0.39      -21.45      +0.08     0          --    see record    release 2.0 first pass record
          top
engine    r2 first     sign-off run          +0.57      0.00        +0.047    0          0     1,053,000     release 2.0 first pass record
          pass
top       r2 second    final stage           +0.14      0.00        +0.06     0          0     see record    release 2.0 first pass record
          top
top       r2 second    sign-off run          +0.22      0.00        +0.054    0          0     733,100       release 2.0 first pass record
          top
engine    r2 pass 2,   global route          +0.09      0.00        +0.12     0          --    1,074,707     release 2.0 second pass record
          margin 0.12
engine    r2 pass 2    global route          +0.11      0.00        +0.08     0          --    1,062,658     release 2.0 second pass record
engine    r2 pass 2    final stage           +0.60      0.00        +0.01     0          --    1,062,685     release 2.0 second pass record
engine    r2 pass 2    sign-off run          +0.60      0.00        +0.045    0          0     1,062,700     release 2.0 second pass record
top       r2 pass 2    global route          -0.38      -0.38       +0.08     0          --    see record    release 2.0 second pass record
top       r2 pass 2    final stage           -0.14      -0.14       +0.04     0          --    see record    release 2.0 second pass record
top       r2 pass 2    sign-off run          +0.12      0.00        +0.045    0          6     713,060       release 2.0 second pass record
top       r2 pass 2,   sign-off run          +0.12      0.00        +0.045    0          0     713,110       release 2.0 second pass record
          fifth round
engine    r2 pass 3    global route          +0.13      0.00        +0.08     0          --    see record    release 2.0 third pass record
engine    r2 pass 3    final stage           +0.60      0.00        -0.00     0          --    1,061,591     release 2.0 third pass record
engine    r2 pass 3    sign-off run          +0.60      0.00        +0.056    0          0     1,061,600     release 2.0 third pass record
top       r2 pass 3    global route          -0.35      -0.35       +0.08     0          --    see record    release 2.0 third pass record
top       r2 pass 3    final stage           -0.25      -0.29       +0.06     0          --    see record    release 2.0 third pass record
top       r2 pass 3    sign-off run          +0.13      0.00        +0.063    0          0     723,780       release 2.0 third pass record
top       r2 pass 4,   global route          -1.16      -4.49       +0.06     0          --    see record    release 2.0 third pass record
          stopped
top       r2 pass 4    global route          -0.11      -0.11       +0.08     0          --    see record    release 2.0 fourth pass record
top       r2 pass 4    final stage (five     -0.04      -0.08       +0.04     0          --    see record    release 2.0 fourth pass record
                       rounds)
top       r2 pass 4    sign-off run (five    +0.26      0.00        -0.007    0          1     710,660       release 2.0 fourth pass record
                       rounds)
top       r2 pass 4    final stage (six      -0.05      -0.08       +0.04     0          --    see record    release 2.0 fourth pass record
                       rounds)
top       r2 pass 4    sign-off run (six     +0.26      0.00        +0.043    0          0     710,748       release 2.0 fourth pass record
                       rounds)
top       r2 pass 5    global route          -0.21      -0.21       +0.08     0          --    see record    release 2.0 fifth pass record
top       r2 pass 5    final stage (six      -0.13      -0.19       -0.06     0          --    see record    release 2.0 fifth pass record
                       rounds)
top       r2 pass 5    sign-off run (six     +0.23      0.00        +0.069    0          0     707,390       release 2.0 fifth pass record
                       rounds, 1 antenna)
top       r2 pass 5    final stage (seven    -0.13      -0.18       -0.06     0          --    see record    release 2.0 fifth pass record
                       rounds)
top       r2 pass 5    sign-off run (seven   +0.23      0.00        +0.069    0          0     707,420       release 2.0 fifth pass record
                       rounds)
engine    r2 pass 6    final stage           +0.60      0.00        -0.00     0          --    see record    release 2.0 sixth pass record
engine    r2 pass 6    sign-off run          +0.60      0.00        +0.056    0          0     1,061,600     release 2.0 sixth pass record
top       r2 pass 6    global route          -0.10      -0.10       +0.08     0          --    see record    release 2.0 sixth pass record
top       r2 pass 6    final stage (seven    +0.16      0.00        +0.01     0          --    see record    release 2.0 sixth pass record
                       rounds)
top       r2 pass 6    sign-off run (seven   +0.16      0.00        +0.054    0          0     714,850       release 2.0 sixth pass record
                       rounds)
top       r2 pass 6    sign-off run (first   +0.16      0.00        pass      0          --    not kept      release 2.0 sixth pass record
                       eighth round; fanout
                       fails, stopped)
top       r2 pass 6    final stage (eight    +0.16      0.00        +0.01     0          --    see record    release 2.0 sixth pass record
                       rounds)
top       r2 pass 6    sign-off run (eight   +0.16      0.00        +0.053    0          0     715,100       release 2.0 sixth pass record
                       rounds)
engine    r2 pass 7    global route          +0.12      0.00        +0.07     0          --    1,069,149     release 2.0 seventh pass record
engine    r2 pass 7    final stage           +0.60      0.00        +0.02     0          --    1,069,149     release 2.0 seventh pass record
engine    r2 pass 7    sign-off run          +0.60      0.00        +0.052    0          0     1,069,200     release 2.0 seventh pass record
top       r2 pass 7    global route          -0.05      -0.05       +0.08     0          --    see record    release 2.0 seventh pass record
top       r2 pass 7    sign-off run (eight   +0.16      0.00        +0.046    0          0     717,750       release 2.0 seventh pass record
                       rounds)
top       r2 pass 7    final stage (nine     -0.14      -0.57       +0.07     0          --    see record    release 2.0 seventh pass record
                       rounds; SDC read
                       before extraction)
top       r2 pass 7    sign-off run (nine    +0.16      0.00        +0.046    0          0     717,760       release 2.0 seventh pass record
                       rounds)
========  ===========  ====================  =========  ==========  ========  =========  ====  ============  ==============================

The first engine run at ``NM`` = 12 on release 1.1's outline failed the
floorplan check at global placement (43.8% against at least 45%), as an
outline sized for 16 must, and was taken on to global route only to measure
the area for the new outline.

The second engine RTL run stopped in global placement at 105% utilization on
the planned outline. The trial run placed that same netlist on a 2,000 x
1,700 um outline, whose settings were not committed.
