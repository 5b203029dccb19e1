====================
Lualaba-TRK pad list
====================

Lualaba-TRK has 56 pads in one ring, 14 on each side, on a die of 2,937.12 x
2,937.12 um. The four rails of the ring run through all pad, filler and corner
cells, and each supply pad feeds the whole ring. The supply pairs on a pad's
own side lie nearest to it.

The table is generated from the final layout database by
scripts/views/pad_list.tcl (make pad-list) and is not edited by hand.

1 Pads
======

The following table lists every pad by side, with its place counted from the
lower or left end of the side and the centre of its bond pad. The supply pairs
of a supply pad name its own pair, and those of a signal pad the IO and core
pairs on its side, numbered from the same end.

=====  =====  =======  =======  ===================  ===========  =========  =====  =====================
side   place  x (um)   y (um)   pad cell             port or net  direction  drive  supply pairs
=====  =====  =======  =======  ===================  ===========  =========  =====  =====================
west   1      105.00   402.00   sg13g2_IOPadIOVdd    IOVDD        power             IO 1
west   2      105.00   566.00   sg13g2_IOPadIOVss    IOVSS        ground            IO 1
west   3      105.00   730.00   sg13g2_IOPadVdd      VDD          power             core 1
west   4      105.00   894.00   sg13g2_IOPadVss      VSS          ground            core 1
west   5      105.00   1058.00  sg13g2_IOPadIn       fe_en        input             IO 1, 2 and core 1, 2
west   6      105.00   1222.00  sg13g2_IOPadIn       fe_q[0]      input             IO 1, 2 and core 1, 2
west   7      105.00   1387.00  sg13g2_IOPadIn       fe_q[1]      input             IO 1, 2 and core 1, 2
west   8      105.00   1551.00  sg13g2_IOPadIn       fe_clk       input             IO 1, 2 and core 1, 2
west   9      105.00   1715.00  sg13g2_IOPadIn       fe_i[1]      input             IO 1, 2 and core 1, 2
west   10     105.00   1879.00  sg13g2_IOPadIn       fe_i[0]      input             IO 1, 2 and core 1, 2
west   11     105.00   2043.00  sg13g2_IOPadVss      VSS          ground            core 2
west   12     105.00   2207.00  sg13g2_IOPadVdd      VDD          power             core 2
west   13     105.00   2371.00  sg13g2_IOPadIOVss    IOVSS        ground            IO 2
west   14     105.00   2535.00  sg13g2_IOPadIOVdd    IOVDD        power             IO 2
north  1      402.00   2832.00  sg13g2_IOPadIOVdd    IOVDD        power             IO 1
north  2      566.00   2832.00  sg13g2_IOPadIOVss    IOVSS        ground            IO 1
north  3      730.00   2832.00  sg13g2_IOPadVdd      VDD          power             core 1
north  4      894.00   2832.00  sg13g2_IOPadVss      VSS          ground            core 1
north  5      1058.00  2832.00  sg13g2_IOPadIn       bist_start   input             IO 1, 2 and core 1, 2
north  6      1222.00  2832.00  sg13g2_IOPadIn       time_mark    input             IO 1, 2 and core 1, 2
north  7      1387.00  2832.00  sg13g2_IOPadIn       core_clk     input             IO 1, 2 and core 1, 2
north  8      1551.00  2832.00  sg13g2_IOPadIn       rst_n        input             IO 1, 2 and core 1, 2
north  9      1715.00  2832.00  sg13g2_IOPadOut16mA  bist_done    output     16 mA  IO 1, 2 and core 1, 2
north  10     1879.00  2832.00  sg13g2_IOPadOut16mA  bist_fail    output     16 mA  IO 1, 2 and core 1, 2
north  11     2043.00  2832.00  sg13g2_IOPadVss      VSS          ground            core 2
north  12     2207.00  2832.00  sg13g2_IOPadVdd      VDD          power             core 2
north  13     2371.00  2832.00  sg13g2_IOPadIOVss    IOVSS        ground            IO 2
north  14     2535.00  2832.00  sg13g2_IOPadIOVdd    IOVDD        power             IO 2
east   1      2832.00  402.00   sg13g2_IOPadIOVdd    IOVDD        power             IO 1
east   2      2832.00  566.00   sg13g2_IOPadIOVss    IOVSS        ground            IO 1
east   3      2832.00  730.00   sg13g2_IOPadVdd      VDD          power             core 1
east   4      2832.00  894.00   sg13g2_IOPadVss      VSS          ground            core 1
east   5      2832.00  1058.00  sg13g2_IOPadOut16mA  epoch_stb    output     16 mA  IO 1, 2 and core 1, 2
east   6      2832.00  1222.00  sg13g2_IOPadOut16mA  irq          output     16 mA  IO 1, 2 and core 1, 2
east   7      2832.00  1387.00  sg13g2_IOPadOut16mA  spi_miso     output     16 mA  IO 1, 2 and core 1, 2
east   8      2832.00  1551.00  sg13g2_IOPadIn       spi_mosi     input             IO 1, 2 and core 1, 2
east   9      2832.00  1715.00  sg13g2_IOPadIn       spi_cs_n     input             IO 1, 2 and core 1, 2
east   10     2832.00  1879.00  sg13g2_IOPadIn       spi_sck      input             IO 1, 2 and core 1, 2
east   11     2832.00  2043.00  sg13g2_IOPadVss      VSS          ground            core 2
east   12     2832.00  2207.00  sg13g2_IOPadVdd      VDD          power             core 2
east   13     2832.00  2371.00  sg13g2_IOPadIOVss    IOVSS        ground            IO 2
east   14     2832.00  2535.00  sg13g2_IOPadIOVdd    IOVDD        power             IO 2
south  1      402.00   105.00   sg13g2_IOPadIOVdd    IOVDD        power             IO 1
south  2      566.00   105.00   sg13g2_IOPadVdd      VDD          power             core 1
south  3      730.00   105.00   sg13g2_IOPadIn       scan_in[0]   input             IO 1 and core 1
south  4      894.00   105.00   sg13g2_IOPadOut16mA  scan_out[0]  output     16 mA  IO 1 and core 1
south  5      1058.00  105.00   sg13g2_IOPadIn       scan_in[1]   input             IO 1 and core 1
south  6      1222.00  105.00   sg13g2_IOPadOut16mA  scan_out[1]  output     16 mA  IO 1 and core 1
south  7      1387.00  105.00   sg13g2_IOPadIn       test_mode    input             IO 1 and core 1
south  8      1551.00  105.00   sg13g2_IOPadIn       scan_en      input             IO 1 and core 1
south  9      1715.00  105.00   sg13g2_IOPadIn       scan_in[2]   input             IO 1 and core 1
south  10     1879.00  105.00   sg13g2_IOPadOut16mA  scan_out[2]  output     16 mA  IO 1 and core 1
south  11     2043.00  105.00   sg13g2_IOPadIn       scan_in[3]   input             IO 1 and core 1
south  12     2207.00  105.00   sg13g2_IOPadOut16mA  scan_out[3]  output     16 mA  IO 1 and core 1
south  13     2371.00  105.00   sg13g2_IOPadVss      VSS          ground            core 1
south  14     2535.00  105.00   sg13g2_IOPadIOVss    IOVSS        ground            IO 1
=====  =====  =======  =======  ===================  ===========  =========  =====  =====================
