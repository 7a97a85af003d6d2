R034: Hand-off views of release 1.2
===================================

``make handoff RUN=R033 THREADS=8`` in the clone of commit e6d5aaa whose
build folder is that of run R033, after R033's sign-off, so that the views
come from the layouts that R033 signed off and the read-back is compared
with R033's sign-off reports. The manifest marks the tree dirty: the
clone's ``doc/images/``, ``doc/ir_maps.rst`` and ``runs/signoff.csv`` had
been rewritten by R033's ``make images``, ``make images-final``, ``make
ir-maps`` and ``RECORD=1`` (committed afterwards); no flow, constraint or
source file differed from the commit::

    15 mode and corner runs, slack in ps, largest difference 0.045 ps, tolerance 1.0 ps
    wrote build/handoff/timing.txt
    CHECK PASS handoff_timing

Timing of the hand-off SDCs
---------------------------

Each SDC read in a fresh timer session with the hand-off netlist and the
SPEF of its corner, against the sign-off's ``slack`` items. Slack in ps::

    Level     Mode   Corner     Setup  sign-off   diff      Hold  sign-off   diff
    -----------------------------------------------------------------------------
    rce_tile  func   SS       186.665   186.660 +0.005    31.248    31.248 +0.000
    rce_tile  func   TT       232.304   232.300 +0.004    16.618    16.618 -0.000
    rce_tile  func   FF       257.038   257.040 -0.002     9.938     9.938 -0.000
    rce_tile  shift  SS      3823.065  3823.100 -0.035    31.248    31.248 +0.000
    rce_tile  shift  TT      3868.704  3868.700 +0.005    16.618    16.618 -0.000
    rce_tile  shift  FF      3893.439  3893.400 +0.039     9.938     9.938 -0.000
    rce_top   func   SS        98.332    98.332 +0.000    11.692    11.692 -0.000
    rce_top   func   TT       149.363   149.360 +0.003     7.408     7.408 -0.000
    rce_top   func   FF       171.319   171.320 -0.001     2.545     2.545 -0.000
    rce_top   shift  SS      4427.180  4427.200 -0.020    11.692    11.692 -0.000
    rce_top   shift  TT      4498.483  4498.500 -0.017     7.408     7.408 -0.000
    rce_top   shift  FF      4533.445  4533.400 +0.045     2.545     2.545 -0.000
    rce_top   mbist  SS        98.332    98.332 +0.000    11.692    11.692 -0.000
    rce_top   mbist  TT       149.363   149.360 +0.003     7.408     7.408 -0.000
    rce_top   mbist  FF       171.319   171.320 -0.001     2.545     2.545 -0.000
    15 mode and corner runs, slack in ps, largest difference 0.045 ps, tolerance 1.0 ps

The tile's views are those of release 1.1 in content (the same layout):
its timing read-back gives R026's figures.

Manifest
--------

Every view with its size and SHA-256, each made at commit e6d5aaa for run
R033. None of the views is committed; ``make handoff`` builds them again
from the committed files. The GDS files hold the time at which they were
written, so their checksums change from one build to the next while their
shapes do not.

========  ================  =====  ======  ===========  ================================================================
Level     View              Mode   Corner  Bytes        SHA-256
========  ================  =====  ======  ===========  ================================================================
rce_tile  gds               -      -        28,657,782  6370d1ee12c002a985689309a5b6df97b9cf550f35e76a23aad0ae313ea0c72d
rce_tile  lef               -      -            18,530  12601ce07d3ac20384d4188fa69b6aaa1efac05ebd8b4f7f6767127c18648abb
rce_tile  liberty           -      ss          328,497  c6c9e03c4d63c889718d7c35ad7a2cd59fd10594d1d599eec0ac7a55117872fd
rce_tile  liberty           -      tt          304,969  420d178c28d5b05dd3d93906f84e10fd22d46529b178dca32e7fe329a117ef3e
rce_tile  liberty           -      ff          314,148  7399f4608cc936d9334d52dd0d01734d1ff11035c943d26a5be21b6c6c7fcebc
rce_tile  netlist           -      -         2,516,643  6a298b1a55047797d67441ac7dda0363415dc2ea1db710afe3e8dd462e663516
rce_tile  netlist_physical  -      -         7,476,069  3e0cdda94c9992b609b2b54c0c47dc8415c023e7e53517025612d8636bddf45b
rce_tile  spef              -      ss       30,749,121  e23f4e1748d91260f34e2694971cb7dba7eb8ed1d4044c6582af51fc77085863
rce_tile  spef              -      tt       30,749,121  ac070482e1e0b554fe988d3a65d8e8c50fd92e0bee8b2b08f0172cb6f7ce6d97
rce_tile  spef              -      ff       30,749,121  61d3b892c101ea67305a855c88c6cfaca732ecc4fb80641844662ac2e96d04f2
rce_tile  sdc               func   ss           53,726  09c0edf41b375761cadddc07d7ccd4b6725c570655260aa0865b884f20f7f368
rce_tile  sdc               func   tt           50,270  33f5b84b393acbd5ed36a63a77c86ce835f07eed9c1d364b5ec6a97a784d7189
rce_tile  sdc               func   ff           51,566  72f3fac1c3ce93da7d0c322ed306eacdaa773a47937cd07ce6bfa392cb36f1de
rce_tile  sdc               shift  ss           53,836  215948baf10889d5a58f1e98729c33de8b1fb764329a9ea7c4cbecfca728cc81
rce_tile  sdc               shift  tt           50,380  f3ce9d5c2ef2db96529e837c584f84cfb165447175ee44d184348c703613182d
rce_tile  sdc               shift  ff           51,676  9b3c43cce1ee49635b8e6e1a57112a75625954d753dccb02dbdb90c19b15b6b8
rce_top   gds               -      -       197,969,156  a0ef49dc31fca856e846a4ac55fd5371a795a5581a44154cf3843d474e292794
rce_top   lef               -      -           120,719  0b7987d56b224c327bbd81ca1c50be97b0b013f35d134aa39004ae8afac520f9
rce_top   liberty           -      ss        1,899,446  28ed6f117397581d3dfed7fc2a4b5d0c670df48ad1af52f510a3349609aabae5
rce_top   liberty           -      tt        1,860,433  2298bdae52f41e014f401534607b26c46cc3357ade78705a0eeb4f996a1a3896
rce_top   liberty           -      ff        1,814,419  5940c1e1005e04be76dfed8635ccfe1d4731f73deb61d77458e1ec6af039f4c2
rce_top   netlist           -      -        15,174,148  f51b8f705335d656a8205485c660f5ff372c0b58040756396b950aa896e23098
rce_top   netlist_physical  -      -        43,147,617  7be691398ae3d3c25ae8447d4d56bdf1f3c5e885e0f861b6befedbe4b1761e43
rce_top   spef              -      ss      197,453,888  a35920126d72e370db5f9f5cc6eb2c37dc2fbe2aa48311f397baa1c4b744f382
rce_top   spef              -      tt      197,453,888  c8171bb049fe452d9a51360f53acb434e9e3ac4748cb6ca1c5480f076e1cae8a
rce_top   spef              -      ff      197,453,888  bcab2e9f62687244ea4c6105859d824a2d1fb225fa027a3bf71b666378eaeec3
rce_top   sdc               func   ss          331,342  3766ec9cb7352b05efe438559bd8553869d7332d35af6a53fb3a90b9a5bacb67
rce_top   sdc               func   tt          325,886  8706af1dccf872f2f6e7dbafcbdf48ff51992c2aaf4ad5ea125d7ccfad8375af
rce_top   sdc               func   ff          343,254  af77e41a07ca7c1cc4efd0645eeaeaba2575ad87079df0c05095ca3d93c06b70
rce_top   sdc               shift  ss          351,051  0577b8f64c908bbed55b33b9008366cd447c2c7e35b733c950df3a794ff47812
rce_top   sdc               shift  tt          345,595  201ff4a01bda5281a8ec1e6df8e80af3ffbfe4ca1925f3493730e94ea332b2e1
rce_top   sdc               shift  ff          362,963  b4c15b4368e36cbb169f6c5221cc8a63fb8ea5bd9358d0845f388443987ed87a
rce_top   sdc               mbist  ss          331,342  3766ec9cb7352b05efe438559bd8553869d7332d35af6a53fb3a90b9a5bacb67
rce_top   sdc               mbist  tt          325,886  8706af1dccf872f2f6e7dbafcbdf48ff51992c2aaf4ad5ea125d7ccfad8375af
rce_top   sdc               mbist  ff          343,254  af77e41a07ca7c1cc4efd0645eeaeaba2575ad87079df0c05095ca3d93c06b70
========  ================  =====  ======  ===========  ================================================================
