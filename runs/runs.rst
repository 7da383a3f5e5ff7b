.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

=========
Flow runs
=========

Each row is one run that decided something. Timing is setup at the SS corner
with placement parasitics and ideal clocks unless the stage says otherwise.
Hold, overflow and DRC count are given once the stage that measures them has
run.

===  =========  ============  ========  ========  =========  ========  =====  ============  =======
Run  Level      Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area          Commit
===  =========  ============  ========  ========  =========  ========  =====  ============  =======
001  rfa_slice  placement     +70.4     0         -          -         -      48.9 % util.  2377c57
002  uyuni_rfa  placement     +5.6      0         -          -         -      21.4 % spine  4891ed7
003  uyuni_rfa  placement     +33.1     0         -          -         -      20.8 % spine  86edc74
004  rfa_slice  placement     +48.4     0         -          -         -      49.1 % util.  71703cb
005  rfa_slice  detail route  +51.3     0         +2.8       0         0      49.1 % util.  de42edb
006  rfa_slice  sign-off      +51.3     0         +2.8       0         5,963  49.7 % util.  de42edb
007  rfa_slice  sign-off      +59.7     0         +10.3      0         0      53.2 % util.  1869b60
008  rfa_slice  sign-off      +35.7     0         +8.7       0         0      53.2 % util.  1869b60
009  rfa_slice  sign-off      +42.0     0         +8.3       0         0      53.2 % util.  c5205be
010  uyuni_rfa  sign-off      +8.7      0         -9.0       0         0      75.1 % core   1932b65
011  both       review items  -         -         -          -         -      -             52b217c
012  uyuni_rfa  ECO           +38.7     0         +9.4       0         0      75.3 % core   fd03019
013  both       sign-off      +38.7     0         +9.4       0         0      75.3 % core   fd03019
014  uyuni_rfa  sign-off      +41.2     0         +6.6       0         0      75.3 % core   a7471c0
015  both       sign-off      +40.2     0         +7.1       0         0      75.3 % core   e7e7703
016  both       sign-off      +2.1      0         +9.7       0         0      75.2 % core   962b88e
017  both       sign-off      +21.7     0         +2.9       0         0      75.3 % core   f3261f9
018  both       sign-off      +21.7     0         +2.9       0         0      75.3 % core   b698331
019  uyuni_rfa  ECO, 2.0      +16.2     0         +6.3       0         0      75.3 % core   882ba0f
020  both, 2.0  sign-off      +16.2     0         +6.3       0         0      75.3 % core   882ba0f
021  both, 2.1  sign-off      +20.2     0         +2.0       0         0      75.4 % core   8956398
022  uyuni_rfa  ECO, 2.2      +20.2     0         +2.0       0         0      75.4 % core   b5fcf10
023  both, 2.2  sign-off      +20.2     0         +2.0       0         0      75.4 % core   3c1d4d4
024  both, 3.0  sign-off      +42.3     0         +9.9       0         0      75.4 % core   0ec33a6
025  rfa_slice  sign-off      +14.2     0         +4.5       0         0      53.4 % util.  0b9c047
026  both, 3.0  sign-off      +33.6     0         +7.1       0         0      75.4 % core   b3eb358
027  both, 3.0  sign-off      +37.2     0         +9.2       0         0      75.4 % core   54fe239
===  =========  ============  ========  ========  =========  ========  =====  ============  =======
