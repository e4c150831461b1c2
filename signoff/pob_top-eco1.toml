# coverage exclusions of the final revision, which eco1 keeps

[[coverage.exclude]]
module = "pob_alloc"
text = ["else if (alloc) nf_vld_q <= 1'b0;"]
reason = "an allocation that empties the free list: a beat in the write stage has a free block behind it and one more stays unbacked (specification, 5.2; assertion a_kept in pob_credit), so the free list holds two blocks or more when a beat allocates"

# register port crossings, four-phase handshake (project specification,
# section Register port)
# The synchroniser stages have no reset, so that each follows the other
# domain through a reset of its own.

# request level, reg_clk to clk (req_s1, req_s2)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.busy"]
reason = "request level of the register port, into clk through two flops"

# acknowledge level, clk to reg_clk (ack_s1, ack_s2)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_seen"]
reason = "acknowledge level of the register port, into reg_clk through two flops"

# The request fields are loaded when busy rises and stay stable until the
# acknowledge, and clk reads them only on the access cycle, the rising edge
# of the synchronised request.
[[crossing]]
scheme = "qualified"
from = ["u_regs.f_wr", "u_regs.f_addr", "u_regs.f_wdata"]
reason = "request fields held in reg_clk registers, read in clk only on the access cycle at the rising edge of the synchronised request level"

# The read data is held in a clk register from the access on, and reg_clk
# loads reg_rdata from it only when the synchronised acknowledge rises.
[[crossing]]
scheme = "qualified"
from = ["u_regs.rd_hold"]
reason = "read data held in a clk register, loaded into reg_rdata only on the rising edge of the synchronised acknowledge level"

# The eco1 revision is the final revision's signed-off layout changed by a
# scripted ECO (flow/pob_top/eco1.tcl, doc/flow.rst, section Functional ECO),
# so everything but the changed cells stays where the final has it.
[frozen]
start = "build/pob_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the reset fix goes into the final revision's signed-off layout as an ECO, which keeps its ports, pins, outline, placement and clock tree and changes only the cells listed here"
# removed and resized cells and added flops, written by the ECO stage
# (reports/eco1_except.txt); make top-eco-except VARIANT=eco1 checks that
# this block is that list
except = [
  '_19603_',
  '_19758_',
  '_19759_',
  '_19761_',
  '_19762_',
  '_19763_',
  '_19767_',
  '_19768_',
  '_19769_',
  '_19770_',
  '_19771_',
  '_19773_',
  '_19775_',
  '_19776_',
  '_19778_',
  '_19779_',
  '_19780_',
  '_19781_',
  '_19782_',
  '_19783_',
  '_19784_',
  '_19785_',
  '_19788_',
  '_19789_',
  '_19957_',
  '_19961_',
  '_19962_',
  '_19963_',
  '_19964_',
  '_19967_',
  '_21051_',
  '_21073_',
  '_21074_',
  '_21077_',
  '_21079_',
  '_21081_',
  '_21082_',
  '_21083_',
  '_21084_',
  '_21085_',
  '_21090_',
  '_21091_',
  '_21092_',
  '_21093_',
  '_21094_',
  '_21095_',
  '_21096_',
  '_21097_',
  '_21098_',
  '_21099_',
  '_21100_',
  '_21102_',
  '_21103_',
  '_21104_',
  '_21105_',
  '_21106_',
  '_21107_',
  '_21108_',
  '_21109_',
  '_21110_',
  '_21111_',
  '_21112_',
  '_21113_',
  '_21114_',
  '_21332_',
  '_21333_',
  '_21334_',
  '_21335_',
  '_21336_',
  '_21337_',
  '_21338_',
  '_21339_',
  '_21340_',
  '_21341_',
  '_21349_',
  '_21350_',
  '_21351_',
  '_21352_',
  '_21353_',
  '_21354_',
  '_21355_',
  '_21356_',
  '_21357_',
  '_21358_',
  '_21366_',
  '_21367_',
  '_21368_',
  '_21369_',
  '_21370_',
  '_21371_',
  '_21372_',
  '_21373_',
  '_21374_',
  '_21375_',
  '_21383_',
  '_21384_',
  '_21385_',
  '_21386_',
  '_21387_',
  '_21388_',
  '_21389_',
  '_21390_',
  '_21391_',
  '_21392_',
  '_21400_',
  '_21401_',
  '_21402_',
  '_21403_',
  '_21404_',
  '_21405_',
  '_21406_',
  '_21407_',
  '_21408_',
  '_21409_',
  '_21418_',
  '_21419_',
  '_21420_',
  '_21421_',
  '_21422_',
  '_21423_',
  '_21424_',
  '_21425_',
  '_21426_',
  '_21427_',
  '_21435_',
  '_21436_',
  '_21437_',
  '_21438_',
  '_21439_',
  '_21440_',
  '_21441_',
  '_21442_',
  '_21443_',
  '_21444_',
  '_21481_',
  '_21485_',
  '_21509_',
  '_21666_',
  '_22032_',
  '_22033_',
  '_22034_',
  '_22035_',
  '_22036_',
  '_22037_',
  '_22038_',
  '_22039_',
  '_22040_',
  '_22041_',
  '_22042_',
  '_22044_',
  '_22046_',
  '_22048_',
  '_22050_',
  '_22052_',
  '_22054_',
  '_22056_',
  '_22058_',
  '_22060_',
  '_22062_',
  '_22064_',
  '_24684_',
  '_27426_',
  '_27427_',
  '_27428_',
  '_27459_',
  '_27460_',
  '_27469_',
  '_27471_',
  '_27472_',
  '_27475_',
  '_27476_',
  '_27508_',
  '_27509_',
  '_27513_',
  '_27514_',
  '_27515_',
  '_27516_',
  '_27520_',
  '_27522_',
  '_27531_',
  '_27533_',
  '_27538_',
  '_27541_',
  '_27542_',
  '_27545_',
  '_27548_',
  '_27549_',
  '_27558_',
  '_27560_',
  '_27561_',
  '_27562_',
  '_27563_',
  '_27564_',
  '_27565_',
  '_27567_',
  '_27568_',
  '_27571_',
  '_27588_',
  '_27595_',
  '_27628_',
  '_27637_',
  '_27640_',
  '_27641_',
  '_27643_',
  '_27644_',
  '_27645_',
  '_27646_',
  '_27648_',
  '_27649_',
  '_27650_',
  '_27651_',
  '_27652_',
  '_27653_',
  '_27654_',
  '_27655_',
  '_27659_',
  '_27666_',
  '_27789_',
  '_27790_',
  '_27794_',
  '_27795_',
  '_27797_',
  '_27798_',
  '_27799_',
  '_27800_',
  '_27804_',
  '_27807_',
  '_27820_',
  '_27823_',
  '_27824_',
  '_27825_',
  '_27826_',
  '_27827_',
  '_27828_',
  '_27829_',
  '_27850_',
  '_27885_',
  '_27886_',
  '_27887_',
  '_27889_',
  '_27900_',
  '_27909_',
  '_27910_',
  '_27911_',
  '_27912_',
  '_27915_',
  '_27916_',
  '_27917_',
  '_27918_',
  '_27921_',
  '_27924_',
  '_27925_',
  '_27926_',
  '_27928_',
  '_27929_',
  '_27932_',
  '_27935_',
  '_27936_',
  '_27938_',
  '_27939_',
  '_27940_',
  '_27941_',
  '_27942_',
  '_27963_',
  '_27964_',
  '_27965_',
  '_27967_',
  'hold21728',
  'hold21741',
  'hold21792',
  'hold22338',
  'hold22485',
  'hold22554',
  'hold22603',
  'hold22729',
  'hold22916',
  'hold22988',
  'hold23018',
  'hold23068',
  'hold23128',
  'hold23457',
  'hold26268',
  'hold26501',
  'hold26502',
  'hold26507',
  'hold26595',
  'hold26596',
  'hold26609',
  'hold26610',
  'hold26653',
  'hold26654',
  'hold26723',
  'hold26791',
  'hold26829',
  'hold26830',
  'hold26867',
  'hold27211',
  'hold27265',
  'hold27266',
  'hold27376',
  'hold28122',
  'hold28208',
  'hold29057',
  'hold29070',
  'hold29153',
  'hold29229',
  'hold29406',
  'hold29543',
  'hold29717',
  'hold29774',
  'hold30019',
  'hold30382',
  'hold31108',
  'hold31710',
  'hold31734',
  'hold31813',
  'hold32097',
  'hold32652',
  'hold33112',
  'hold33139',
  'hold33317',
  'hold33323',
  'hold33359',
  'hold33406',
  'hold33423',
  'hold33431',
  'hold33552',
  'hold33562',
  'hold33678',
  'hold33697',
  'hold33915',
  'hold33928',
  'hold33947',
  'hold34005',
  'hold35917',
  'hold36117',
  'hold36507',
  'hold36942',
  'hold37398',
  'hold37800',
  'hold38013',
  'hold38014',
  'hold38180',
  'input13775',
  'input13776',
  'input13784',
  'input13785',
  'input13787',
  'input13788',
  'input13791',
  'input14716',
  'input14717',
  'input14718',
  'input14723',
  'input14724',
  'input14725',
  'input14726',
  'input14727',
  'input14839',
  'input14843',
  'input14845',
  'input14846',
  'input14848',
  'input14849',
  'input14850',
  'input14851',
  'input14852',
  'input14853',
  'input14854',
  'input14856',
  'input14857',
  'input14860',
  'input14861',
  'input14862',
  'input14863',
  'load_slew16974',
  'load_slew16975',
  'load_slew16977',
  'load_slew16978',
  'load_slew16982',
  'load_slew17973',
  'load_slew18285',
  'load_slew18286',
  'load_slew20986',
  'load_slew20991',
  'load_slew20992',
  'load_slew20998',
  'load_slew21016',
  'load_slew21075',
  'load_slew21077',
  'load_slew21086',
  'load_slew21087',
  'load_slew34111',
  'rebuffer1001',
  'rebuffer1002',
  'rebuffer11060',
  'rebuffer11062',
  'rebuffer11064',
  'rebuffer11065',
  'rebuffer11070',
  'rebuffer11206',
  'rebuffer11208',
  'rebuffer11210',
  'rebuffer11644',
  'rebuffer11645',
  'rebuffer12759',
  'rebuffer12764',
  'rebuffer12773',
  'rebuffer12774',
  'rebuffer12778',
  'rebuffer12779',
  'rebuffer12781',
  'rebuffer12784',
  'rebuffer12786',
  'rebuffer12789',
  'rebuffer13084',
  'rebuffer13172',
  'rebuffer1339',
  'rebuffer13470',
  'rebuffer13471',
  'rebuffer13474',
  'rebuffer13478',
  'rebuffer13484',
  'rebuffer13485',
  'rebuffer13596',
  'rebuffer13695',
  'rebuffer13697',
  'rebuffer13698',
  'rebuffer13750',
  'rebuffer13751',
  'rebuffer13752',
  'rebuffer13756',
  'rebuffer13757',
  'rebuffer1485',
  'rebuffer1487',
  'rebuffer1488',
  'rebuffer18470',
  'rebuffer19158',
  'rebuffer19160',
  'rebuffer19163',
  'rebuffer19165',
  'rebuffer19166',
  'rebuffer19167',
  'rebuffer19170',
  'rebuffer19565',
  'rebuffer19620',
  'rebuffer19621',
  'rebuffer19914',
  'rebuffer19915',
  'rebuffer19916',
  'rebuffer19917',
  'rebuffer19918',
  'rebuffer19919',
  'rebuffer19920',
  'rebuffer19921',
  'rebuffer19931',
  'rebuffer19932',
  'rebuffer19991',
  'rebuffer20004',
  'rebuffer20005',
  'rebuffer20143',
  'rebuffer6015',
  'rebuffer6281',
  'rebuffer6292',
  'rebuffer6293',
  'rebuffer6294',
  'rebuffer6295',
  'rebuffer6308',
  'rebuffer6309',
  'rebuffer6312',
  'rebuffer6316',
  'rebuffer6321',
  'rebuffer6322',
  'rebuffer6323',
  'rebuffer6324',
  'rebuffer6329',
  'rebuffer6330',
  'rebuffer6333',
  'rebuffer6334',
  'rebuffer6335',
  'rebuffer6339',
  'rebuffer6341',
  'rebuffer6347',
  'rebuffer6348',
  'rebuffer6351',
  'rebuffer6353',
  'rebuffer6355',
  'rebuffer6356',
  'rebuffer6357',
  'rebuffer6358',
  'rebuffer6359',
  'rebuffer6385',
  'rebuffer6392',
  'rebuffer7792',
  'rebuffer7793',
  'rebuffer8928',
  'rebuffer8929',
  'rebuffer8931',
  'rebuffer8934',
  'rebuffer8941',
  'rebuffer8983',
  'rebuffer8984',
  'rebuffer9268',
  'rebuffer9287',
  'rebuffer9317',
  'rebuffer9320',
  'rebuffer9321',
  'rebuffer9332',
  'rebuffer9334',
  'rebuffer9335',
  'rebuffer9722',
  'rebuffer9736',
  'remap21638',
  'remap21639',
  'remap34439',
  'remap34442',
  'remap34443',
  'remap34444',
  'remap34445',
  'remap34446',
  'u_asg.cl_n\[1\]\[5\]$_SDFF_PP0_',
  'u_asg.fa_n\[2\]$_SDFF_PP0_',
  'u_regs.ack_seen$_SDFF_PP0_',
  'u_regs.ack_tgl$_SDFFE_PP0P_',
  'u_regs.req_tgl$_DFFE_PP_',
]

# ECO targets
# The equivalence checker lists 86 points at which the eco1 netlist
# differs (reports/eco1_changes.txt): asg_rdy and ras_vld (one clear term
# each), the handshake's busy, req_s1, req_s2, ack_s1, ack_s2 and reg_ack,
# the registers that the register port writes (cfg_en, cfg_rsv, err_part,
# err_seq_gap, whose strobe follows the new access condition) and the
# enables of four clock gates; req_tgl, ack_tgl and ack_seen go. The cones
# of these points in the eco1 netlist hold 509 cells with 237 leaf nets.
# At most every cone cell is copied, and each may get one repair buffer:
# 2 x 509.
[[goal]]
figure = "cells_added"
max = 1018

# The sweep removes only gates of the changed points' old cones in the
# final layout (898 cells), and the three registers.
[[goal]]
figure = "cells_removed"
max = 901

# Only the drivers of old nets that the new gates read may be resized, at
# most one for each of the cones' 237 leaf nets.
[[goal]]
figure = "cells_resized"
max = 237

# The nets whose pins the change moves are the output nets of the added
# and removed cells (1,018 + 901) and the cones' 237 leaf nets, and the
# detailed route may move one neighbour of each: 2 x 2,156.
[[goal]]
figure = "nets_rerouted"
max = 4312
