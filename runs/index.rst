Runs
====

Each row is one flow run from a clean build of the named commit (``make slice top``). Commit ``a9c0cbc`` holds the slice RTL of ``49db439``. Timing is at SS with ideal clocks, estimated wires, 5% derates and 28 ps of setup uncertainty, and hold at SS, until the clock tree is built, and with the built tree and hold at SS and FF after it (the worse of the two is given). Only the slice has reached routing, fill and a GDS, on the netlist of ``ddb7368``, with timing on its extracted parasitics after detailed routing. The top's placement, clock tree and global routing rows of ``b025c87`` and ``e079fa2`` are on the views of the grown slice (256.2 x 203.6 um), and its detail route row on those of the 206.1 x 153.1 um slice. The rows of ``82c6eb1`` come from a build with ``make -j2 THREADS=4 top`` and the top's stages after placement, on the RTL of ``d60082c``. The slice of ``d60082c`` has been routed with no violation, and its timing there is from the parasitics that the ECO extracts. The slice rows of ``32b1cc7`` and ``5c846bc`` hold the RTL of ``7a89cc6``, and the overflow marked * is that of a global route without extra iterations on the placed database, since the stage itself was stopped. The top rows of ``8ff43cb`` are on the placed views of the grown slice, and its global route timing marked * is from before the stage's hold repair, which was stopped. The slice's final row of ``6b42534`` is the routed database of ``22c4d6e`` filled without its ECO, with the timing of its partial sign-off. The top rows of ``c49a2e3`` are on the placed views of the slice of ``22c4d6e``, and the top's global route of ``c49a2e3`` leaves hold to the ECO stage. The top rows of ``d835ce6`` are on the hand-off views of that routed slice without its ECO. The slice's global route row of ``560ac34`` is from before the stage's hold repair, on the RTL of ``3c18e63``. The slice rows of ``b74f9fe`` hold the RTL of ``61e764c``, and its global route row is from before the stage's hold repair. The rows of ``e5828f4`` hold the RTL of ``3a8ef09``, and the level ``aging`` names revision aging's slice.

======= ===== ============ ========= ========= ========= ======== ================ ======= ======================== =======================
Commit  Level Stage        WNS (ps)  TNS (ns)  Hold (ps) Overflow DRC              Cells   Area                     Record
======= ===== ============ ========= ========= ========= ======== ================ ======= ======================== =======================
a002712 slice placement    -2,005    -14,048   +13.7     not run  not run          86,781  19,396 um2, 63%          `slice_first_placement`
a9c0cbc slice placement    -944      -6,424    +13.1     not run  not run          81,791  18,816 um2, 61%          `slice_rtl_timing`
a9c0cbc top   placement    -226      -6.4      +15.0     not run  not run          25,271  258,391 um2, 67% of core `top_first_placement`
1d5ac5a slice placement    -961      -3,766    +13.2     not run  not run          82,024  18,851 um2, 61%          `placement_1d5ac5a`
1d5ac5a top   placement    -260      -9.5      +15.6     not run  not run          25,271  258,387 um2, 67% of core `placement_1d5ac5a`
558ba24 top   placement    -219      -2.2      +15.6     not run  not run          26,985  258,694 um2, 67% of core `top_reset_gate`
2a680ed slice placement    -973      -4,427    +13.2     not run  not run          88,330  19,902 um2, 65%          `placement_2a680ed`
2a680ed top   placement    -633      -9.2      +15.6     not run  not run          26,792  258,638 um2, 67% of core `placement_2a680ed`
ddb7368 slice clock tree   -1,152    -6,862    +9.5 (FF) not run  not run          81,791  20,054 um2, 65%          `slice_route_ddb7368`
ddb7368 slice global route -1,240    -7,554    +9.8 (FF) 0        not run          81,791  20,105 um2, 65%          `slice_route_ddb7368`
ddb7368 slice detail route -1,269    -7,393    -4.2 (FF) n/a      2                81,791  20,105 um2, 65%          `slice_route_ddb7368`
7ce87d9 slice placement    -1,494    -6,419    +13.2     not run  not run          104,355 21,358 um2, 69%          `placement_7ce87d9`
82c6eb1 slice placement    -1,445    -5,696    +13.1     not run  not run          91,838  19,836 um2, 64%          `top_route_82c6eb1`
82c6eb1 top   placement    -429      -11.4     +15.3     not run  not run          30,494  259,175 um2, 67% of core `top_route_82c6eb1`
82c6eb1 top   clock tree   -545      -257.7    -151.5 FF not run  not run          30,494  260,948 um2, 67% of core `top_route_82c6eb1`
109734e slice placement    -879      -3,405    +13.2     not run  not run          103,517 21,195 um2, 69%          `timing_109734e`
d60082c slice placement    -1,445    -5,696    +13.1     not run  not run          91,838  19,836 um2, 64%          `slice_route_d60082c`
d60082c slice clock tree   -1,549    -6,165    +8.4 (FF) not run  not run          91,838  21,197 um2, 69%          `slice_route_d60082c`
d60082c slice global route -1,782    -7,176    -49 (FF)  0        not run          91,838  21,317 um2, 69%          `slice_route_d60082c`
d60082c slice detail route -1,798    -7,156    -50 (FF)  n/a      0                91,838  21,317 um2, 69%          `slice_route_d60082c`
d60082c slice final        -1,797    -7,166    +5.2 (FF) n/a      0                91,838  not measured             `slice_route_d60082c`
6923ae9 top   placement    -412      -20.1     +15.3     not run  not run          30,494  258,968 um2, 67% of core `top_route_6923ae9`
6923ae9 top   clock tree   -741      -361.8    -1,271 SS not run  not run          30,494  260,271 um2, 67% of core `top_route_6923ae9`
6923ae9 top   global route not run   not run   not run   39,744   not run          30,494  not measured             `top_route_6923ae9`
9367b3b slice placement    -1,009    -5,406    +13.2     not run  not run          105,498 21,368 um2, 69%          `slice_route_9367b3b`
9367b3b slice clock tree   -1,142    -6,220    +7.4      not run  not run          105,498 22,652 um2, 74%          `slice_route_9367b3b`
9367b3b slice global route -1,258    -6,958    +3.4      0        not run          105,498 22,698 um2, 74%          `slice_route_9367b3b`
2789bbf top   placement    -364      -59.5     +43.0     not run  not run          35,577  259,819 um2, 67% of core `top_route_79a3e67`
2789bbf top   clock tree   -734      -455.8    -433.5 SS not run  not run          35,577  261,126 um2, 67% of core `top_route_79a3e67`
79a3e67 top   clock tree   -591      -297.2    +2.3      not run  not run          35,577  261,061 um2, 67% of core `top_route_79a3e67`
79a3e67 top   global route -620      -398.4    +8.3 (FF) 0        not run          35,577  261,197 um2, 67% of core `top_route_79a3e67`
7a89cc6 slice placement    -1,088    -3,691    +35.8     not run  not run          115,688 22,844 um2, 74%          `slice_route_7a89cc6`
32b1cc7 slice placement    -1,170    -3,525    +13.7     not run  not run          115,688 23,012 um2, 45%          `slice_route_5c846bc`
32b1cc7 slice clock tree   -1,216    -3,824    +7.0      not run  not run          115,688 not measured             `slice_route_5c846bc`
32b1cc7 slice global route stopped   stopped   stopped   59,008 * not run          115,688 not measured             `slice_route_5c846bc`
5c846bc slice placement    -1,214    -3,565    +13.7     not run  not run          115,688 23,012 um2, 45%          `slice_route_5c846bc`
5c846bc slice clock tree   -1,241    -3,871    +5.3      not run  not run          115,688 24,406 um2, 48%          `slice_route_5c846bc`
5c846bc slice global route -2,143    -4,863    -148 (FF) 0        not run          115,688 24,913 um2, 49%          `slice_route_5c846bc`
5c846bc slice detail route stopped   stopped   stopped   n/a      67,174 (iter 0)  115,688 24,913 um2, 49%          `slice_route_5c846bc`
52ad4cb slice clock tree   -1,231    -4,020    +8.7      not run  not run          115,688 24,228 um2, 79%          `slice_route_7a89cc6`
b025c87 top   detail route -581      -259.2    -54 (SS)  n/a      0                35,577  not measured             `top_route_b025c87`
b025c87 top   placement    -754      -149.8    +41.5     not run  not run          35,577  425,117 um2, 73% of core `top_route_b025c87`
b025c87 top   clock tree   -910      -624.1    -436 SS   not run  not run          35,577  not measured             `top_route_b025c87`
b025c87 top   global route not run   not run   not run   217      not run          35,577  not measured             `top_route_b025c87`
e079fa2 top   placement    -700      -152.6    +41.1     not run  not run          35,577  425,215 um2, 73% of core `top_route_b025c87`
e079fa2 top   clock tree   -840      -567.3    -177 FF   not run  not run          35,577  426,930 um2, 73% of core `top_route_b025c87`
e079fa2 top   global route not run   not run   not run   164      not run          35,577  not measured             `top_route_b025c87`
8ff43cb top   placement    -736      -137.8    +42.0     not run  not run          35,577  425,201 um2, 73% of core `top_8ff43cb`
8ff43cb top   clock tree   -767      -498.0    -153 FF   not run  not run          35,577  426,853 um2, 73% of core `top_8ff43cb`
8ff43cb top   global route -880 *    -557.5 *  -331 SS * 0        not run          35,577  426,853 um2, 73% of core `top_8ff43cb`
b783897 top   clock tree   -752      -503.6    +9.7 (FF) not run  not run          35,577  426,731 um2, 73% of core `top_8ff43cb`
bfe92c0 top   global route -953      -673.9    -329 SS   0        not run          35,577  426,785 um2, 73% of core `top_8ff43cb`
005bd2a top   clock tree   -765      -553.9    +9.9 (FF) not run  not run          35,577  426,839 um2, 73% of core `top_clock_005bd2a`
005bd2a top   global route -826      -620.6    -156 FF   0        not run          35,577  426,839 um2, 73% of core `top_clock_005bd2a`
aa2090e top   detail route -886      -796.9    -226 SS   n/a      0                35,569  426,445 um2, 73% of core `top_route_aa2090e`
4d6064d slice placement    -1,121    -3,789    +13.6     not run  not run          n/a     23,034 um2, 75%          `timing_4d6064d`
e9b4829 slice placement    -1,070    -3,640    +15.3     not run  not run          n/a     23,149 um2, 75%          `timing_e9b4829`
f836400 slice placement    -1,490    -3,474    +27.2     not run  not run          119,060 23,626 um2, 77%          `timing_f836400`
7bfd6cc slice placement    -1,174    -3,352    +38.8     not run  not run          122,572 23,678 um2, 77%          `timing_7bfd6cc`
3b26caf slice placement    -1,230    -3,036    +14.4     not run  not run          122,664 23,736 um2, 77%          `timing_3b26caf`
e12dfa9 slice placement    -954      -3,020    +18.0     not run  not run          121,911 23,742 um2, 77%          `timing_e12dfa9`
1f23e5a slice placement    -941      -2,994    +36.4     not run  not run          123,044 23,857 um2, 78%          `timing_1f23e5a`
03de480 slice placement    -909      -2,759    +13.5     not run  not run          124,947 24,094 um2, 78%          `timing_03de480`
8ff43cb slice placement    -1,130    -3,809    +13.6     not run  not run          123,477 24,187 um2, 47%          `slice_route_8ff43cb`
8ff43cb slice clock tree   -1,193    -4,029    +6.6 (FF) not run  not run          123,477 25,626 um2, 50%          `slice_route_8ff43cb`
8ff43cb slice global route -1,480    -4,868    -128 (FF) 0        not run          123,477 26,230 um2, 51%          `slice_route_8ff43cb`
8ff43cb slice detail route -1,523    -4,943    -122 (FF) n/a      0                123,477 26,230 um2, 51%          `slice_detail_8ff43cb`
7d72406 slice placement    -1,103    -3,820    +39.9     not run  not run          125,627 24,364 um2, 48%          `slice_detail_8ff43cb`
7d72406 slice clock tree   -1,141    -3,980    +9.1 (FF) not run  not run          125,627 25,616 um2, 50%          `slice_detail_8ff43cb`
b57b45b slice placement    -1,134    -4,091    +39.7     not run  not run          126,178 24,522 um2, 48%          `slice_detail_8ff43cb`
b57b45b slice clock tree   -1,184    -4,286    +9.8 (FF) not run  not run          126,178 25,855 um2, 51%          `slice_detail_8ff43cb`
7df8a1a slice placement    -1,092    -3,813    +30.6     not run  not run          127,382 24,579 um2, 48%          `slice_signoff_8ff43cb`
950ce40 slice placement    -1,130    -3,947    +39.8     not run  not run          127,418 24,657 um2, 48%          `random_aa1a21e`
3e363c0 top   placement    -519      -188.0    +41.8     not run  not run          35,577  425,314 um2, 73% of core `top_grant_3e363c0`
bb392eb slice clock tree   -1,172    -4,132    +9.5 (FF) not run  not run          127,418 25,921 um2, 51%          `slice_route_1a35cd5`
bb392eb slice global route not run   not run   not run   79       not run          127,418 25,921 um2, 51%          `slice_route_1a35cd5`
1a35cd5 slice global route -1,631    -4,870    -277 (SS) 0        not run          127,418 26,091 um2, 51%          `slice_route_1a35cd5`
1a35cd5 slice detail route not read  not read  not read  n/a      0                127,418 26,091 um2, 51%          `slice_route_1a35cd5`
014049c slice final        -1,798    -5,151    -106 (FF) n/a      0                127,418 not measured             `slice_eco_014049c`
058b382 top   placement    -636      -228.3    +42.4     not run  not run          35,577  425,327 um2, 73% of core `slice_route_1a35cd5`
058b382 top   clock tree   -574      -668.5    +9.8      not run  not run          35,577  not measured             `top_route_ffa8c36`
058b382 top   global route not run   not run   not run   5,848    not run          35,577  not measured             `top_route_ffa8c36`
ffa8c36 top   placement    -679      -253.6    +42.9     not run  not run          35,577  425,422 um2, 73% of core `top_route_ffa8c36`
ffa8c36 top   clock tree   -588      -640.8    -2.1      not run  not run          35,577  not measured             `top_route_ffa8c36`
ffa8c36 top   global route -731      -536.3    -147 (FF) 0        not run          35,577  427,206 um2, 73% of core `top_route_ffa8c36`
ffa8c36 top   detail route not read  not read  not read  n/a      1                35,577  not measured             `top_route_ffa8c36`
edc7589 slice placement    -1,260    -4,550    +13.5     not run  not run          125,121 24,576 um2, 48%          `layout_22c4d6e`
22c4d6e slice placement    -1,179    -4,470    +39.8     not run  not run          128,194 25,094 um2, 49%          `layout_22c4d6e`
22c4d6e slice clock tree   -1,191    -4,657    +9.6 (FF) not run  not run          128,194 26,396 um2, 52%          `layout_22c4d6e`
22c4d6e top   placement    -655      -241.8    +41.5     not run  not run          35,577  425,411 um2, 73% of core `layout_22c4d6e`
22c4d6e slice global route -1,663    -5,734    -433 (SS) 0        not run          128,194 26,809 um2, 52%          `layout_22c4d6e`
22c4d6e slice detail route not read  not read  not read  n/a      0                128,194 26,809 um2, 52%          `layout_22c4d6e`
6b42534 slice final        -1,743    -5,919    -319 (SS) n/a      0                128,194 not measured             `layout_22c4d6e`
c49a2e3 top   placement    -764      -286.3    +42.0     not run  not run          35,577  425,414 um2, 73% of core `layout_22c4d6e`
c49a2e3 top   clock tree   -597      -706.9    +9.2      not run  not run          35,577  426,911 um2, 73% of core `layout_22c4d6e`
c49a2e3 top   global route -857      -796.3    -67 (FF)  0        not run          35,577  426,963 um2, 73% of core `layout_22c4d6e`
d835ce6 top   clock tree   -640      -709.1    -56 (FF)  not run  not run          35,577  not measured             `layout_22c4d6e`
d835ce6 top   global route -788      -682.3    -157 (FF) 0        not run          35,577  427,305 um2, 73% of core `layout_22c4d6e`
7d389c4 slice aging placed -1,221    -6,555    +39.9     not run  not run          149,357 27,819 um2, 54%          `aging_22c4d6e`
6b42534 slice aging tree   -1,349    -7,104    +6.4 (FF) not run  not run          149,357 29,746 um2, 58%          `aging_22c4d6e`
380b60f slice global route -1,774    -5,815    -215 (SS) 0        not run          128,194 27,292 um2, 53%          `layout_380b60f`
380b60f slice detail route not read  not read  not read  n/a      0                128,194 not measured             `layout_380b60f`
380b60f slice final        -1,890    -5,996    -182 (FF) n/a      0                128,194 not measured             `layout_380b60f`
380b60f top   clock tree   -638      -696.8    +9.7      not run  not run          35,577  not measured             `layout_380b60f`
380b60f top   global route -796      -693.2    -135 (FF) 0        not run          35,577  427,079 um2, 73% of core `layout_380b60f`
5bff7b5 slice ECO          -3,196    -6,570    -723 (SS) n/a      0                128,194 not measured             `layout_380b60f`
380b60f slice sign-off     -1,890    -5,996    -188 (TT) n/a      pass             128,194 20,656 um2 of cells      `layout_380b60f`
380b60f top   detail route not read  not read  not read  n/a      1 short          35,577  not measured             `layout_380b60f`
fccda33 slice placement    -1,255    -4,724    +32.5     not run  not run          128,660 25,256 um2, 49%          `layout_fccda33`
fccda33 slice clock tree   -1,315    -5,055    +7.4      not run  not run          128,660 26,658 um2, 52%          `layout_fccda33`
fccda33 top   placement    -576      -292.1    +42.7     not run  not run          36,761  425,691 um2, 73% of core `layout_fccda33`
3c18e63 slice placement    -1,145    -4,649    +35.8     not run  not run          130,460 25,430 um2, 50%          `layout_3c18e63`
3c18e63 slice clock tree   -1,221    -4,916    +9.8 (FF) not run  not run          130,460 26,758 um2, 52%          `layout_3c18e63`
3c18e63 slice global route failed    failed    not read  120      not run          130,460 not measured             `layout_3c18e63`
3c18e63 top   placement    -834      -289.0    +42.8     not run  not run          35,669  425,466 um2, 73% of core `layout_3c18e63`
560ac34 slice placement    -1,172    -4,717    +39.8     not run  not run          130,460 25,402 um2, 50%          `layout_3c18e63`
560ac34 slice clock tree   -1,203    -4,921    +9.9 (FF) not run  not run          130,460 26,750 um2, 52%          `layout_3c18e63`
560ac34 slice global route -1,692    -5,483    -264 (SS) 0        not run          130,460 1,738,375 um of wire     `layout_3c18e63`
3bc8398 slice placement    -1,204    -4,733    +39.9     not run  not run          129,642 25,279 um2, 49%          `layout_3bc8398`
3bc8398 slice clock tree   -1,182    -4,950    +9.9 (FF) not run  not run          129,642 26,650 um2, 52%          `layout_3bc8398`
3bc8398 slice global route -1,354    -5,430    -76.5(FF) 0        not run          129,642 26,855 um2, 52%          `layout_3bc8398`
b74f9fe slice placement    -1,545    -5,183    +39.8     not run  not run          156,328 56.4%                    `layout_b74f9fe`
b74f9fe slice clock tree   -1,463    -5,535    +7.9 (FF) not run  not run          156,328 60.3%                    `layout_b74f9fe`
b74f9fe slice global route -2,107    -6,236    -319 (SS) not read not run          156,328 not measured             `layout_b74f9fe`
e5828f4 slice placement    -1,657    -5,562    +13.3     not run  not run          156,044 55.9%                    `layout_3a8ef09`
e5828f4 slice clock tree   -1,640    -5,803    +7.8 (FF) not run  not run          156,044 59.7%                    `layout_3a8ef09`
e5828f4 aging placement    -1,561    -6,809    +41.0     not run  not run          176,707 62.0%                    `layout_3a8ef09`
e5828f4 aging clock tree   -1,658    -7,399    +8.0 (FF) not run  not run          176,707 66.8%                    `layout_3a8ef09`
e5828f4 top   placement    -524      -304.2    +42.4     not run  not run          35,669  425,474 um2, 73% of core `layout_3a8ef09`
d8206b5 slice placement    -1,398    -4,693    +40.2     not run  not run          157,389 56.3%                    `layout_d8206b5`
d8206b5 aging placement    -1,504    -6,680    +32.3     not run  not run          174,731 61.8%                    `layout_d8206b5`
0360335 slice placement    -1,547    -4,626    +15.1     not run  not run          158,839 56.9%                    `layout_d8206b5`
284b8dd slice placement    -1,428    -4,701    +13.3     not run  not run          160,188 56.8%                    `layout_483f250`
284b8dd aging placement    -1,341    -6,422    +40.3     not run  not run          179,228 62.6%                    `layout_483f250`
483f250 slice placement    -1,374    -5,229    +39.9     not run  not run          161,218 57.2%                    `layout_483f250`
======= ===== ============ ========= ========= ========= ======== ================ ======= ======================== =======================

Cells are those of the synthesized netlist, before buffering, tap and tie cells. Area is the placed area of standard cells and macros with the utilization of the core (cells, taps and macros over the core area). The top's area counts each slice as one macro.

Runs that decided something have a record:

* `bank_count`: the slice synthesized at 3, 4 and 5 banks, and the choice of four.
* `slice_first_placement`: the first placement of the slice and the diagnosis of its 2 ns miss.
* `slice_rtl_timing`: the slice RTL timing rounds judged at synthesis.
* `top_first_placement`: the first placement of the top with the slice's views.
* `placement_1d5ac5a`: both levels placed after the fourth slice timing round.
* `enqueue_rate`: where the workload's enqueue rate is lost.
* `top_reset_gate`: the top's outputs gated by a synchroniser at each pin edge, and the top's cross-die paths cut.
* `request_rate`: where the workload's request cycles and first-request latency are lost, and the unpacker changes that followed.
* `placement_7ce87d9`: the slice placed after the bench work, with its longer chase path and larger size.
* `bench_f0ae724`: the bench after the head-link records, open second words and drained closes, with the closes and review runs still failing.
* `bench_0432335`: where the closes run lost its cycles, the allocator's bank turn and the covered burst that make it pass, and why the review run's rate case still fails.
* `placement_2a680ed`: both levels placed after the request rate work.
* `slice_route_ddb7368`: the slice's scan chains, clock tree, global routing and detailed routing.
* `top_route_82c6eb1`: the top's scan chains, its clock tree built from the floorplan and balanced against the slice's insertion delay, and the stages after it.
* `aging_d60082c`: revision aging brought up to the unpacker of ``d60082c``, its bench against base, the two review cases on aging and the size of both revisions at synthesis.
* `random_3e73cf9`: the random run's first-request and idle-cycle failures traced to a refresh of a closed open word, and the linked word read beside that refresh.
* `random_7d72406`: the random run's 15 failures among seeds 1 to 400 on the merged RTL, traced to the open-word refresh that a follower needs and to a head read that lost its bank, and the unpacker changes after which all 400 seeds pass.
* `random_cb84196`: the random run's three failures among seeds 1 to 400 at ``b57b45b``, traced to a join that dropped the record of the youngest open word's close and to a follower's refresh held behind a waiting close, and the two unpacker changes after which all 400 seeds pass.
* `timing_109734e`: the bank read arbitration split by port and the write buffers' drain a cycle ahead of their shift, with the bench unchanged, judged at synthesis and placed.
* `slice_route_d60082c`: the slice of ``d60082c`` from synthesis through detailed routing, the ECO, fill, the stream and the hand-off views; the sign-off was not finished.
* `top_route_6923ae9`: the global router's loss of M7 over the slices, the slices opened to M7, the blocked channels and the chain order, with the first pass of global routing at 39,744 overflow, most of it at the request pins, and a clock tree spoiled by cloned clock gates.
* `top_route_abad848`: the cloned clock gates of the top traced to the clock tree builder, with no fix run, and the global routing stage capped at 8 extra iterations.
* `slice_route_9367b3b`: the slice of ``9367b3b`` through global routing with no overflow, its detailed routing killed for want of memory, and the registers on its port paths read from the clock tree database.
* `bench_38d6a39`: the review run's rate case with a closing word and its pending word read together and closes issued beside that read or after a drain, at 98.8% and 88.8%, and why a close queue of two entries cannot reach 99.9% once the grants lag by more than a round.
* `bench_63ff288`: the first slots of the last eight words started answered from flops, which leaves the open-word port to closes, at 99.3% and 91.5%, and why the one read port with a close queue of two entries still falls short once the grants lag without bound.
* `bench_605f9a1`: the workload's lost enqueue cycles traced to appends held behind their queue's issuing close, which now go in that cycle (99.819% to 99.996%), two faults of the unpacker found with the random run on the way, and the review rate case at 99.3% and 91.2% with the port demand of its rounds of closes.
* `bench_b57b45b`: the review rate case traced to the credit that the run's earlier cases leave, which the specification's admission rule counts in full, so that the grants fall 22 cycles behind in every round of 128, with both rates at 100% in a copy of the run without that credit. The record also covers grants that the slice took before the rule allowed, 16 of which sent their first request 7 cycles after the slice took them in 12 random seeds without the bench seeing it, and the exact admission of ``b57b45b``.
* `top_route_79a3e67`: the top on the placed slice of the same RTL, whose global routing clears its overflow, all of it on the keep-out after the first pass, and the band's clock tree rebuilt as an H of ribs, which takes 1.3 ns of slew off the request registers and lets the hold repair finish.
* `slice_route_7a89cc6`: the slice of ``7a89cc6`` through its clock tree, with global routing stopped: bank 2's write buffer registers lie on both sides of the bank, their clock wires run 150 um round it after global routing (hold -173 ps before repair), and three changes to the tree and its routing layers did not help.
* `slice_route_5c846bc`: the slice of ``7a89cc6`` on the outline derived from revision aging, the write buffers held on one side of each bank (in the channel for the outer banks, behind the bank for the inner ones, after holding them all in the channels overflowed over the inner banks), global routing with no overflow, and detailed routing stopped in its second iteration with 67,174 violations after the first, for want of memory.
* `slice_route_8ff43cb`: the merged RTL of ``d561595`` rebuilt on the grown outline from an empty build, placed at -1,130 ps, and a hold repair after global routing that took 70 minutes for 203 buffers.
* `top_route_b025c87`: the top of ``79a3e67`` detail-routed with no violation in 2 h 40 min, filled, streamed and run through the sign-off without drc, whose failures trace to a clock buffer clone with an open input, the unlisted spare enqueue bits, the grid's missing sources and the known timing; and the top rebuilt on the grown slice, whose global routing overflowed at the slice pins until the south channel lost a row.
* `slice_detail_8ff43cb`: the slice of ``8ff43cb`` detail-routed with no violation in 3 h 19 min at a peak of 47 GB, filled and streamed, the allocator limit that made pin access about eight times slower, and the RTL of ``7d72406`` and ``b57b45b`` placed on the same outline at -1,103 and -1,134 ps.
* `slice_signoff_8ff43cb`: the whole sign-off of the routed slice of ``8ff43cb``, with routing, drc and lvs passing, setup, hold, slew and clock pin misses left for the ECO, the rtl check's unpaired registers of unpacked arrays, power at 80.1 mW, and a static drop of 0.93% against the slice's 0.5%.
* `top_8ff43cb`: the top on the grown slice's placed views through global routing, with no open clock pin after the tree, the keep-out overflow traced to the full channel below it and the band's clock root placed there, the bump sites as power sources, and the rewired slice scan inputs still not declarable.
* `timing_4d6064d`: used-slot counts beside the words, a tag-read copy of the grant queue and admission bounds from registers, with no gain at placement, and the 200 worst endpoints traced to ``ring_count``.
* `timing_e9b4829`: the offset loop formed for each offset and selected by the registered offset.
* `timing_f836400`: each context's lead registered for each outcome of the offset loop, checked against the former sum in every cycle, the aging patch renewed, and the worst slack lost in the outcome's select of the leads.
* `timing_7bfd6cc`: the window formed for every shift, the loop's, leads' and admission's selects as AND-OR trees and balanced lead sums, with the leads still behind an adder after the offset loop.
* `timing_3b26caf`: the open-word end found by comparing the slots taken with each word's end counted from the offset, with total slack at its best and the leads still worst.
* `timing_e12dfa9`: the leads' sums behind one read of the context counts that synthesis had shared between the burst's start and its join, the fix, and the bank-to-packer chase left as the worst group, with a variant that defers open-word reads failing the bench.
* `timing_1f23e5a`: the arriving links classed and the arriving heads' slot ends checked at every bank output before the select, with 13 ps gained and the packer's view of the requested queue now worst.
* `timing_03de480`: the packer's view of an open word read from the tags a cycle after the request and the appended queue's compare made per candidate in the unpacker, with the close decision's groups 62 to 120 ps better and the bank address pins now worst.
* `bench_54adf7c`: the slice's credit on the specification's new rule, carried only from an empty answer, with which the review rate case begins with no credit and reaches 100% at both header settings and both levels, and the late starts of the ``reset`` run and 13 random seeds that the new traffic meets in the unpacker's reads.
* `bench_e20a22a`: the late starts of the merged credit rule, a close's link record dropped when it met a state write-back (the ``reset`` run) and now kept for a free cycle, read priorities by the follower's start tried and withdrawn after they failed the ``workload`` run, and the random seeds that still fail.
* `random_aa1a21e`: the random run's late starts traced to an open second word held back behind a close at a later slot offset, to a head read made again without its second word and to a refresh put off by an arriving word, the unpacker changes that take the failing seeds 1 to 400 from 35 to 20, and the ten new failures.
* `random_9814faa`: the random run's failure on the merge of the three mends, a late start of R13 in its first closing-word phase, traced with each mend's RTL change reverted in turn, and reached because the close-queue mend lets the slice take a descriptor a cycle sooner.
* `top_grant_3e363c0`: the grant decoder's pin side placed beside the south grant pins before global placement, after which every path from the grant pins meets timing, the paths from the pin side through the empty queue's bypass to the columns still cross the die, as they did before, ``push`` reaches ``ready`` through gates shared with the queues, a placement region for the decoder's fan-in stops the placer, and lane 4's request data is the top's worst.
* `slice_route_1a35cd5`: the frozen RTL of ``aa1a21e`` from placement to detailed routing with no violation in 2 h 58 min, the first global route stopped by overflow over bank 2 and at the banks' north corners, M5 and M6 held back 15% as M4 is, hold left to the ECO stage, and the top placed on this slice's views at -636 ps.
* `slice_eco_014049c`: the frozen RTL's slice through the ECO, fill, stream and hand-off views, its ECO routing stopped twice on a flop's pin without an access point until every net of a register on a rerouted net was routed again, hold at -61 ps (SS) and -106 ps (FF) after the ECO against -240 and -218 ps before.
* `slice_signoff_014049c`: the whole sign-off of the frozen RTL's final slice after its ECO, with setup -1,798 ps, hold -106 ps at FF, 796 slew misses and 59 clock pins over the slew limit, and every other check that had ended passing or listed.
* `top_route_ffa8c36`: the top on the routed slice's early views, whose global route left 5,848 overflow where the middle channels cross and the placer had drawn the eight grant queues, and none once each queue stands beside its column and a tenth of the capacity above M2 is held back.
* `layout_22c4d6e`: the slice and top of the mended RTL placed, the slice's worst path from the packer's view of the grant's queue into a grant context's record of its queue's close (-1,179 ps), and the top on the placed views of the slice of ``edc7589``.
* `top_clock_7d7ead5`: the top's clock tree balanced to the plan's figures, regions within 2.4 ps and the slices' clock pins 0.5 to 7.0 ps early.
* `aging_22c4d6e`: revision aging synthesized on the mended RTL (149,357 cells, 16.3% more cell area than base), both revisions' floorplan outlines and pins equal at both levels, and revision aging's slice placed at 54% and at 58% after its clock tree in the frozen outline.
* `layout_fccda33`: both levels of the RTL with the packet register of stream 0, the packer's four-slot holder and the synthesis that keeps flop names, through the slice's clock tree and the top's placement.
* `layout_380b60f`: the slice of the present RTL built again, with hold repaired at global routing and every net routed again after the repair, which halves the hold misses left to the ECO, and two settings of the global router judged beside it.
* `close_queue_depth`: close queues of 8 to 32 entries against the enqueue rate beside open-word reads, none of which passes, and the designs left to try.
* `open_reads_61e764c`: closes that wait one a queue with their old word in the macros' spare bits and a first-slot copy a queue, which give one descriptor a cycle beside open-word reads, the random run's R13 failure on the new RTL traced, and 156,328 cells at synthesis.
* `layout_3c18e63`: both levels of the RTL of ``3c18e63`` placed, the slice's global routing stopped with 120 overflow over the inner banks, which only M6 crosses, the inner banks turned to face the core, after which it ends with no overflow, and the rtl check passing on the new synthesis.
* `layout_3bc8398`: the slice of the RTL of ``738b57a`` on the flipped floorplan through global routing, with no overflow in either session, and M5 straps every 2.16 um over the register files, which were the worst nodes of the drop.
* `layout_b74f9fe`: the base slice of the RTL of ``61e764c`` through the clock tree, at 56.4% placed and 60.3% after the tree, with the packer's selects over 128 queues on the worst paths (-1,545 ps placed).
* `layout_3a8ef09`: both revisions of the slice of the RTL of ``3a8ef09`` through the clock tree in the frozen outline, revision aging at 62.0% placed and 66.8% after the tree against 55%, base at 55.9% and 59.7%, and setup about -1.65 ns in both, into the packer's released flags, and the base top placed at -524 ps on the placed slice's views.
* `layout_d8206b5`: both revisions of the slice of the RTL of ``d8206b5``, the waiting closes' timing change, placed in the frozen outline, base at -1,398 ps (259 ps better than ``3a8ef09``) and 56.3%, revision aging at -1,504 ps and 61.8%, with the worst paths from the banks' read data through the unpacker's port arbitration.
* `layout_483f250`: descriptors held behind a waiting close, the forced closes of ``284b8dd`` that took every case but broke the latency rule (R34) and were withdrawn, the close again taken in its close's cycle at ``483f250`` (11 of 186 sweep cases still refused, the second waiting queue listed), and the base slice placed at -1,374 ps and 57.2% with the take on its worst paths.
