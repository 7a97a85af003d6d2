R027: Hand-off views of release 1.1
===================================

``make handoff RUN=R026 THREADS=8`` in a clean clone of commit f33d334
whose build folder is that of run R026, so that the views come from the
layouts that R026 signed off and the read-back is compared with R026's
sign-off reports. It ran beside the end of R026's top sign-off, whose
report did not yet exist, so its last step (the comparison) failed once
with ``cannot run: ... No such file or directory: 'build/signoff/rce_top/report.json'``
and passed when run again after the sign-off::

    15 mode and corner runs, slack in ps, largest difference 0.042 ps, tolerance 1.0 ps
    wrote build/handoff/timing.txt
    CHECK PASS handoff_timing

The make also rewrote the tile's abstract in the shared build folder,
because the clone's script is newer than the abstract; the abstract's
SHA-256 in the manifest is that of R020.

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
    rce_top   func   SS       110.547   110.550 -0.002     9.157     9.157 +0.000
    rce_top   func   TT       150.661   150.660 +0.001     7.796     7.796 -0.000
    rce_top   func   FF       172.477   172.480 -0.003     2.520     2.520 -0.000
    rce_top   shift  SS      4423.542  4423.500 +0.042     9.157     9.157 +0.000
    rce_top   shift  TT      4493.405  4493.400 +0.005     7.796     7.796 -0.000
    rce_top   shift  FF      4529.566  4529.600 -0.034     2.520     2.520 -0.000
    rce_top   mbist  SS       110.547   110.550 -0.002     9.157     9.157 +0.000
    rce_top   mbist  TT       150.661   150.660 +0.001     7.796     7.796 -0.000
    rce_top   mbist  FF       172.477   172.480 -0.003     2.520     2.520 -0.000
    15 mode and corner runs, slack in ps, largest difference 0.042 ps, tolerance 1.0 ps

Manifest
--------

Every view with its size and SHA-256, each made at commit f33d334
(clean tree) for run R026. None of the views is committed;
``make handoff`` builds them again from the committed files. The GDS files
hold the time at which they were written, so their checksums change from
one build to the next while their shapes do not.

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
rce_tile  spef              -      ss       30,749,123  9956d24e8367e0150d8dca36222fa89c55ac82921017944b209c1a571c42cd5f
rce_tile  spef              -      tt       30,749,123  1575cbbf6d0d4828d7519803619d5594f8bef37d7c80ee76a6c780a2b5483f6b
rce_tile  spef              -      ff       30,749,123  624a9e8d57707394a2e65ba067bcf75260ef62629b6efd0139635a5bb8cc6481
rce_tile  sdc               func   ss           53,726  09c0edf41b375761cadddc07d7ccd4b6725c570655260aa0865b884f20f7f368
rce_tile  sdc               func   tt           50,270  33f5b84b393acbd5ed36a63a77c86ce835f07eed9c1d364b5ec6a97a784d7189
rce_tile  sdc               func   ff           51,566  72f3fac1c3ce93da7d0c322ed306eacdaa773a47937cd07ce6bfa392cb36f1de
rce_tile  sdc               shift  ss           53,836  215948baf10889d5a58f1e98729c33de8b1fb764329a9ea7c4cbecfca728cc81
rce_tile  sdc               shift  tt           50,380  f3ce9d5c2ef2db96529e837c584f84cfb165447175ee44d184348c703613182d
rce_tile  sdc               shift  ff           51,676  9b3c43cce1ee49635b8e6e1a57112a75625954d753dccb02dbdb90c19b15b6b8
rce_top   gds               -      -       199,346,494  040ad1b3468f84074b73aa39249c8f8beb3ff97f7c00e2be7d293eeb1b70e926
rce_top   lef               -      -           120,829  2199d63a507334d653931a58ea1bc68728a031d67c0524b562bf60bf3939fded
rce_top   liberty           -      ss        1,895,959  e44512e2217f1eee74b46ce23ff071bfe396b838c47f1bdcb70f620f3f318404
rce_top   liberty           -      tt        1,856,086  a33b6f7e670b29fa9f5377e246198b59837599fbc78fe097a4cb552e55948336
rce_top   liberty           -      ff        1,813,110  5907bf81d3fcdc45675341f0790967c7e7814e4d753bd9f03dba3b13d92c7b26
rce_top   netlist           -      -        15,326,132  32790f39ef8277fa404f27634d4afe2f3dac8ca30ca2c8a5085dad15dc593fe8
rce_top   netlist_physical  -      -        43,002,167  8069a25d89ebcc33d8e537f3b743b355ac6ab2eb9057e0c9fb1062367082b234
rce_top   spef              -      ss      199,944,915  6762a26a89634c37c06978b0037c869cd9780e8670e82e6665e068f956502911
rce_top   spef              -      tt      199,944,915  199adb4ba3085e3cb48ac8d400c94032956cd0c69f3cdf083573acef28a3e27a
rce_top   spef              -      ff      199,944,915  18792bc6824204b20aeca6eb6bb598fc6273fd48f009ba8431c515614bf2ee0d
rce_top   sdc               func   ss          352,458  7a5836de59dca7f8efa23dc9f62197dafbb575c87bb91576ac5e6260fbee9a4e
rce_top   sdc               func   tt          333,034  d489ab0ff13925bf4e60e84b47c864a573e12346073eb4404f77c55d8bf9edde
rce_top   sdc               func   ff          329,030  e674f24b6df8d2e5de5044a0451e5f1de169d6908e68ca36ecade372cc6043c4
rce_top   sdc               shift  ss          372,167  56ecfa5570e54f781d4f995e652712498ed27352cbccf17da78ad2247b5c1422
rce_top   sdc               shift  tt          352,743  cdaf1d45a1f8a96dfa1c9ff9be1ad66253013a1be533e1bc1edc1df9d29e5858
rce_top   sdc               shift  ff          348,739  3f7f9a0e30c5a207780681289aa34c878646cb78289a74163ff187d247663703
rce_top   sdc               mbist  ss          352,458  7a5836de59dca7f8efa23dc9f62197dafbb575c87bb91576ac5e6260fbee9a4e
rce_top   sdc               mbist  tt          333,034  d489ab0ff13925bf4e60e84b47c864a573e12346073eb4404f77c55d8bf9edde
rce_top   sdc               mbist  ff          329,030  e674f24b6df8d2e5de5044a0451e5f1de169d6908e68ca36ecade372cc6043c4
========  ================  =====  ======  ===========  ================================================================
