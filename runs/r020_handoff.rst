R020: hand-off views of the release layouts
===========================================

``make handoff RUN=R019 THREADS=8`` in the fresh clone of run R019, on
commit b0a9b81 with a clean tree, after that clone's ``make signoff``: the
views come from the layouts that R019 signed off, and the read-back is
compared with R019's sign-off reports. It wrote the 35 views of
``build/handoff/MANIFEST.csv`` in about 30 minutes, beside other runs,
and ends::

    15 mode and corner runs, slack in ps, largest difference 0.039 ps, tolerance 1.0 ps
    wrote build/handoff/timing.txt
    CHECK PASS handoff_timing

A first attempt in the working folder was stopped while it extracted the
tile's FF parasitics and started again; the manifest step then refused to
list the SPEF left behind, which had no record of the commit that made it
(``handoff_manifest: no record of the commit that made
build/handoff/rce_tile/rce_tile_ff.spef``). That folder was not used.

Timing of the hand-off SDCs
---------------------------

Each SDC read in a fresh timer session with the hand-off netlist and the
SPEF of its corner, against the sign-off's ``slack`` items (four or five
digits, so differences up to 0.05 ps are rounding). Slack in ps::

    Level     Mode   Corner     Setup  sign-off   diff      Hold  sign-off   diff
    -----------------------------------------------------------------------------
    rce_tile  func   SS       186.665   186.660 +0.005    31.248    31.248 +0.000
    rce_tile  func   TT       232.304   232.300 +0.004    16.618    16.618 -0.000
    rce_tile  func   FF       257.038   257.040 -0.002     9.938     9.938 -0.000
    rce_tile  shift  SS      3823.065  3823.100 -0.035    31.248    31.248 +0.000
    rce_tile  shift  TT      3868.704  3868.700 +0.005    16.618    16.618 -0.000
    rce_tile  shift  FF      3893.439  3893.400 +0.039     9.938     9.938 -0.000
    rce_top   func   SS        97.802    97.802 -0.001     8.942     8.942 +0.000
    rce_top   func   TT       156.695   156.700 -0.005     6.157     6.157 -0.000
    rce_top   func   FF       178.924   178.920 +0.004     1.489     1.489 +0.000
    rce_top   shift  SS      4421.189  4421.200 -0.011     8.942     8.942 +0.000
    rce_top   shift  TT      4491.068  4491.100 -0.033     6.157     6.157 -0.000
    rce_top   shift  FF      4526.084  4526.100 -0.016     1.489     1.489 +0.000
    rce_top   mbist  SS        97.802    97.802 -0.001     8.942     8.942 +0.000
    rce_top   mbist  TT       156.695   156.700 -0.005     6.157     6.157 -0.000
    rce_top   mbist  FF       178.924   178.920 +0.004     1.489     1.489 +0.000
    15 mode and corner runs, slack in ps, largest difference 0.039 ps, tolerance 1.0 ps

Manifest
--------

Every view with its size and SHA-256, each made at commit b0a9b81 (clean
tree) for run R019. None of the views is committed; ``make handoff``
builds them again from the committed files.

========  ================  =====  ======  ===========  ================================================================
Level     View              Mode   Corner  Bytes        SHA-256
========  ================  =====  ======  ===========  ================================================================
rce_tile  gds               -      -        28,657,782  4a379b9a356436d974d5908ea39c37a70a922d6a6a200d599c6ebb1ecb710994
rce_tile  lef               -      -            18,530  12601ce07d3ac20384d4188fa69b6aaa1efac05ebd8b4f7f6767127c18648abb
rce_tile  liberty           -      ss          328,497  c6c9e03c4d63c889718d7c35ad7a2cd59fd10594d1d599eec0ac7a55117872fd
rce_tile  liberty           -      tt          304,969  420d178c28d5b05dd3d93906f84e10fd22d46529b178dca32e7fe329a117ef3e
rce_tile  liberty           -      ff          314,148  7399f4608cc936d9334d52dd0d01734d1ff11035c943d26a5be21b6c6c7fcebc
rce_tile  netlist           -      -         2,516,643  6a298b1a55047797d67441ac7dda0363415dc2ea1db710afe3e8dd462e663516
rce_tile  netlist_physical  -      -         7,476,069  3e0cdda94c9992b609b2b54c0c47dc8415c023e7e53517025612d8636bddf45b
rce_tile  spef              -      ss       30,749,124  89389c1ab3df8d1f2ff5c878515b8053c8b563fba3c6d283be8e0813fdecc506
rce_tile  spef              -      tt       30,749,124  ab0d366f1bd6fbe4a6d2525143c11a6a76d903e68467abbe73be41a95351f8ab
rce_tile  spef              -      ff       30,749,124  31073d54b03a05ed41851e0630547ac1e51b37fb199ac6cc29aae57f20c20d92
rce_tile  sdc               func   ss           53,726  09c0edf41b375761cadddc07d7ccd4b6725c570655260aa0865b884f20f7f368
rce_tile  sdc               func   tt           50,270  33f5b84b393acbd5ed36a63a77c86ce835f07eed9c1d364b5ec6a97a784d7189
rce_tile  sdc               func   ff           51,566  72f3fac1c3ce93da7d0c322ed306eacdaa773a47937cd07ce6bfa392cb36f1de
rce_tile  sdc               shift  ss           53,836  215948baf10889d5a58f1e98729c33de8b1fb764329a9ea7c4cbecfca728cc81
rce_tile  sdc               shift  tt           50,380  f3ce9d5c2ef2db96529e837c584f84cfb165447175ee44d184348c703613182d
rce_tile  sdc               shift  ff           51,676  9b3c43cce1ee49635b8e6e1a57112a75625954d753dccb02dbdb90c19b15b6b8
rce_top   gds               -      -       201,756,388  964e07420897d3f710a2590e8003099b04429ba353b982741a2a62349e376b9e
rce_top   lef               -      -           120,826  e1e5ffdf1f0be4c67c32f413f15132836e5d0e811ba3497435ecfb7063f66cde
rce_top   liberty           -      ss        1,898,172  bbd3cfe54dbcf969a5ec56ab941b97fe007ccfae1415f5725ab619e55c39b7e3
rce_top   liberty           -      tt        1,885,882  4d00d9ed9dfd5d1c8a2c645fe3a5b8b29e0c73f073d9da3a4d7f7e3d80a77599
rce_top   liberty           -      ff        1,839,659  c76f994cd73879512c0f58252d37a3e8e8464ae5e9e6a6922b74add8de58b9b2
rce_top   netlist           -      -        15,221,075  5b9fd954befbe2c2df474bb466f46b383a6ddad3a5b046b65c5ba89c8ad6565d
rce_top   netlist_physical  -      -        43,418,441  727ff61340debb6a5757feb6d8f31f03b87bb247d091def19c345d9954f04bf3
rce_top   spef              -      ss      203,480,260  99654608c54a40131aa569ce6a9ee07b1e7001b95f4d625dd159ec6636848d51
rce_top   spef              -      tt      203,480,260  29f9bd9337c90afd811def36cd93ca31f401789bf05ea17cf5e23a8492d03950
rce_top   spef              -      ff      203,480,260  41d740be27238cbcb6b55f73590ec34ee1b9985ba59e6ab121df189664d771fe
rce_top   sdc               func   ss          367,758  06607d1d669fc5ffc14139e5f215d8a4004aafda5eae534b32de3262cda9c835
rce_top   sdc               func   tt          352,422  5d86fbf290e9447bed9c44e649559a1f98d7acb0c78cca1a8cba7bd4be0de9ec
rce_top   sdc               func   ff          330,320  8e7d6af28a31cb15f38bbbc38b26c567304288956749311823bede7857d18886
rce_top   sdc               shift  ss          387,467  1a920f87e52fdf1dbe989fdc5cac29ac4e9cf1d4987439e3d533ef54ffa8e695
rce_top   sdc               shift  tt          372,131  863bce47e6bf818cc7d223efe0007084b3cdc99095b5d286b99d4fbf64bcfea7
rce_top   sdc               shift  ff          350,029  259656b7fab5f69d681701e2779d513e4ca29ff5441c9ec90eeb20fc45f91dcf
rce_top   sdc               mbist  ss          367,758  06607d1d669fc5ffc14139e5f215d8a4004aafda5eae534b32de3262cda9c835
rce_top   sdc               mbist  tt          352,422  5d86fbf290e9447bed9c44e649559a1f98d7acb0c78cca1a8cba7bd4be0de9ec
rce_top   sdc               mbist  ff          330,320  8e7d6af28a31cb15f38bbbc38b26c567304288956749311823bede7857d18886
========  ================  =====  ======  ===========  ================================================================
