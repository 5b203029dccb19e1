======================================
Wire RC correlation at the slow corner
======================================

The flow estimated wire parasitics with the platform's layer RC, while sign-off
extracts with the kit's rules and scales capacitance by 1.12 at 1.08 V, 125 C.
Repair after global routing and in the ECO therefore sized and buffered against
delays that the extraction does not confirm. The comparison was run on the
routed eco3 database and the sign-off's slow-corner SPEF of that database.

1 Method
========

For every routed signal and clock net (97,610), the routed length per layer and
the via count per cut layer were read from the database and compared with the
extracted wire capacitance and total resistance. Four estimates were taken in
the same session: the placement estimate (Steiner tree times set_wire_rc), the
global-route estimate (database guides times set_layer_rc), the routed length
times set_layer_rc, and read_spef. Per-layer values were then fitted to the
extraction by least squares over all nets. Metal1 carries no routed length in
the database, so it was not fitted.

2 Per-layer values
==================

The table below gives the platform's values, the fitted values and their
ratio. Resistance is in kohm per um (per cut for vias), capacitance in pF
per um.

========  ===========  ===========  =====  ===========  ===========  =====
Layer     R platform   R fitted     Ratio  C platform   C fitted     Ratio
========  ===========  ===========  =====  ===========  ===========  =====
Metal2    2.535E-03    4.394E-04    5.77   1.691E-04    1.404E-04    1.20
Metal3    1.543E-03    4.418E-04    3.49   1.828E-04    1.991E-04    0.92
Metal4    6.314E-04    4.364E-04    1.45   1.665E-04    1.835E-04    0.91
Metal5    6.841E-04    4.388E-04    1.56   8.574E-05    2.145E-04    0.40
Via1-4    2.000E-03    2.00E-02     0.10
========  ===========  ===========  =====  ===========  ===========  =====

The extraction gives the same resistance on Metal2 to Metal5 and 20 ohm per
cut, so the platform over-states wire resistance and under-states via
resistance by a factor of ten. Metal5 capacitance is 2.5 times the platform's
value. The fit over the Steiner length of the placement estimate, leaving out
3,248 nets routed at more than 1.5 times that length, gives the wire RC below.

========  ===========  ===========  ===========  ===========
Net type  R platform   R fitted     C platform   C fitted
========  ===========  ===========  ===========  ===========
Signal    2.07259E-03  1.33142E-03  1.73072E-04  2.06508E-04
Clock     2.48603E-03  1.89985E-03  1.44812E-04  1.70461E-04
========  ===========  ===========  ===========  ===========

The fitted values are in the flow's layer RC file. Summed over all nets, the
estimates relate to the extraction as follows.

==============================  ==========  ==========  ==========  ==========
Estimate                        C before    C after     R before    R after
==============================  ==========  ==========  ==========  ==========
Placement                       0.793       0.946       0.768       0.501
Global route                    0.932       1.089       not read    not read
Routed length times layer RC    0.804       0.982       0.624       0.999
==============================  ==========  ==========  ==========  ==========

3 Nets
======

The nets below are the longest per layer, two nets of about 600 um per layer,
the longest clock nets and net41339. Length is the routed length in um with
its split over Metal2/Metal3/Metal4/Metal5. C is the wire capacitance in fF,
R in kohm and slew in ns at the load with the largest extracted slew. Before
and after stand for the platform's values and the fitted ones.

===================================  ====  ==================  =====  =========  =========  =====  ===========  =====  ===========  ===========
Net                                  Len   Split               C ext  C place    C routed   R ext  R routed     Slew   Slew grt     Slew place
===================================  ====  ==================  =====  =========  =========  =====  ===========  =====  ===========  ===========
u_core/g_sbuf[1].u_sbuf/net32344     3495  2327/668/500/0      487    80/95      599/551    2.40   7.33/2.40    1.66   5.34/1.86    0.24/0.25
u_sample_reader.centre[4]            3495  2261/749/396/90     494    132/157    593/558    2.50   7.29/2.50    1.87   3.82/2.15    0.51/0.57
g_code[1].u_collar net               564   412/35/118/0        90     96/114     96/86      0.51   1.20/0.51    0.63   0.68/0.62    0.67/0.78
net31194                             529   301/228/0/0         98     69/83      93/88      0.51   1.14/0.51    0.71   0.72/0.68    0.54/0.62
scan_enable_2_1693                   1818  718/1101/0/0        360    215/256    323/320    1.42   3.58/1.42    0.31   0.63/0.25    0.35/0.30
u_core/net35874                      1673  407/955/302/9       333    159/189    294/305    2.59   2.89/2.58    1.23   1.23/1.16    0.58/0.66
u_core/g_code[3].u_code/net45113     595   278/317/0/0         78     102/122    105/102    0.40   1.21/0.40    0.53   0.70/0.67    0.68/0.80
u_core/update[94]                    593   23/336/234/0        94     102/122    104/113    0.56   0.75/0.56    0.65   0.73/0.78    0.71/0.83
net34302                             3633  94/77/2074/1387     610    196/234    494/707    2.24   2.68/2.23    1.60   1.46/1.84    0.49/0.49
net34295                             3479  357/27/1855/1240    521    195/232    480/662    1.99   3.01/1.98    1.90   1.95/2.42    0.74/0.81
u_core/u_code_store/net29525         599   7/1/592/0           129    103/123    100/110    0.38   0.40/0.38    0.84   0.66/0.72    0.69/0.81
g_lane[1] u_code_window net          599   3/121/439/36        108    107/128    99/113     0.68   0.54/0.68    0.79   0.73/0.82    0.77/0.90
u_core/net35885                      3970  59/264/1060/2586    794    145/173    457/810    3.27   3.15/3.26    2.62   1.53/2.73    0.33/0.35
net36556                             3907  350/393/712/2452    873    136/162    460/784    3.54   3.80/3.53    3.02   no guide     0.32/0.34
u_core/u_code_store/dout_pins[105]   600   2/26/22/549         155    99/119     56/127     0.50   0.46/0.50    1.02   0.41/0.86    0.68/0.79
u_core/u_discriminator/net29484      599   1/1/4/594           93     103/123    52/128     0.42   0.43/0.42    0.32   0.19/0.43    0.36/0.42
clock_repeater_21_net                1284  315/843/125/0       257    160/189    228/235    1.87   2.31/1.87    0.23   0.25/0.21    0.16/0.17
clknet_1_1_1_core_clk_core           947   190/562/195/0       174    134/158    167/174    1.10   1.54/1.10    0.16   0.18/0.16    0.19/0.19
clknet_0_core_clk_core_regs          944   56/738/133/18       137    125/147    168/183    1.14   1.45/1.14    0.13   0.14/0.14    0.17/0.16
net41339                             2697  63/330/676/1628     595    118/140    323/548    2.67   2.36/2.66    1.75   1.00/1.64    0.25/0.24
===================================  ====  ==================  =====  =========  =========  =====  ===========  =====  ===========  ===========

With the fitted values the routed-length estimate meets the extracted
resistance within 1 % on every net above. Its capacitance lies between 0.82
and 1.38 of the extraction per net, against 0.36 to 1.34 with the platform's
values. The global-route estimate follows the extraction wherever the guides
match the route. The placement estimate stays low on the signal nets of more
than 2.5 mm, because they are routed at 3 to 8 times their Steiner length.

4 net41339
==========

The net runs from wire41340 (sg13g2_buf_8 at 832, 1722 um) to
B_BIST_ADDR[0] of u_core/g_sbuf[1].u_sbuf/u_macro (956, 1248 um), about
600 um apart. The global router's guides leave the driver eastward on Metal5 to
x = 1850 um and return on Metal3 to Metal5, and detailed routing follows them
over 2697 um with 74 vias. The Steiner tree that the ECO estimates from is
about 680 um long.

The 1.75 ns slew is the detour. The wire is four times its Steiner length, and
its resistance (1.19 kohm of metal plus 1.48 kohm in vias) and its 0.595 pF
both grow with it. The buffer is not the cause, its own delay is 0.18 ns. With
the platform's values even the guides read 1.00 ns, since they counted
2 ohm per via and 0.086 fF/um on Metal5. With the fitted values the guides read
1.64 ns. The ECO's placement estimate reads 0.24 ns with either set, so nets
that the ECO changes on a congested route must be judged on their guides or on
an extraction, not on the Steiner tree.

5 What remains off
==================

* The values are fitted at the slow corner and include its 1.12 scaling of
  capacitance. At the fast corner the extraction is 0.79 times this, so hold
  repair against these values is optimistic by the wire delay difference.
* The placement wire RC fits long nets. Summed over all nets it reads 0.50 of
  the extracted resistance, because short nets carry most of their resistance
  in vias. Their delay is set by the driver, so this was left as it is.
* Per net, the capacitance is still off by up to 38 % (net29484 high,
  dout_pins[105] low). Coupling depends on the neighbours, which a per-layer
  value cannot follow.
* Nets changed by the ECO have no guides (net36556), so the global-route
  estimate leaves them without wire.
* The global-route estimate keeps no network to sum resistance over, so its
  resistance was not compared.
* Setup and hold were not rerun through the flow with these values, and
  Metal1 was not fitted.

6 Running the comparison
========================

The comparison runs in one OpenROAD session of about two minutes. The
variables name the database, its SDC, the SPEF, the slow-corner Liberty files,
the RC file to evaluate and an output folder. RC_NETS adds nets to the
report.

.. code-block:: sh

   export RC_ODB=<results>/eco3/6_final.odb
   export RC_SDC=<results>/eco3/6_1_fill.sdc
   export RC_SPEF=<signoff run>/parasitics/slow_1p08V_125C.spef
   export RC_LIBS="<slow stdcell, IO and SRAM Liberty files>"
   export RC_SETRC=flow/layer_rc.tcl
   export RC_OUT=<output folder>
   export RC_NETS=net41339
   openroad -no_init -threads 2 -exit scripts/rc_correlation.tcl

It writes nets.tsv (every net), chosen.txt (the nets above, four sources each)
and fit.tcl (the fitted commands), and prints the ratios of the tables above.

7 In the flow
=============

This ORFS release sources the platform's setRC.tcl by path in every stage
and ignores SET_RC_TCL, so the flow runs on a copy of the platform folder
(links to the kit's files) whose setRC.tcl is flow/layer_rc.tcl
(flow/flow.mk, FLOW_PLATFORM). The stage reports and the figures' estimate
read the same file. Run to global routing from one placement, with the
clock tree built again on the fitted values, the final repair of the global
route read setup +0.007 ns and fast-corner hold -0.151 ns (grt-8 on the
platform values: +0.012 ns and -0.260 ns). The fitted values have not yet
been judged after detailed routing.
