include = "signoff/saury_qkd_eco1.limits.toml"
design = "eco/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/flow/results/1_synth.v"
odb = "build/eco1/layout/final.odb"
gds = "build/eco1/layout/final.gds"

# FROZEN LAYOUT
# The ECO starts from release 1.6's database, which the base configuration
# signs off. Only the patch's cones, their repair buffers and diodes, and
# the filler and decap in the sites that they take may differ.

[frozen]
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 on the released layout; the pads, outline, placement and clock tree of release 1.6 stay"
# The cells that the patch removed and the clock-tree sinks that it added
# are the ECO's own changes, so each is listed by name.
# BEGIN ECO EXCEPTIONS
# Written by eco/eco1/frozen_except.py from the patch report.
except = [
  # Gates, buffers and diodes of the old cones that drive nothing once
  # the patch is in, so the patch removed them.
  "ANTENNA_352",
  "u_core.u_host_if._075_",
  "u_core.u_host_if._076_",
  "u_core.u_host_if._077_",
  "u_core.u_host_if._078_",
  "u_core.u_host_if._079_",
  "u_core.u_host_if._080_",
  "u_core.u_host_if._081_",
  "u_core.u_host_if._082_",
  "u_core.u_host_if._134_",
  "u_core.u_host_if._136_",
  "u_core.u_host_if._137_",
  "u_core.u_host_if._138_",
  "u_core.u_host_if._139_",
  "u_core.u_host_if._140_",
  "u_core.u_host_if._141_",
  "u_core.u_host_if._145_",
  "u_core.u_host_if._147_",
  "u_core.u_host_if._148_",
  "u_core.u_host_if.place15606",
  "u_core.u_host_if.place15608",
  "u_core.u_host_if.place15609",
  "u_core.u_host_if.place15610",
  "u_core.u_host_if.place15611",
  "u_core.u_host_if.place15612",
  "u_core.u_host_if.place15613",
  "u_core.u_host_if.place15847",
  "u_core.u_host_if.place15886",
  "u_core.u_host_if.place15887",
  "u_core.u_host_if.place15888",
  "u_core.u_host_if.u_arbiter._304_",
  "u_core.u_host_if.u_arbiter._305_",
  "u_core.u_host_if.u_arbiter._320_",
  "u_core.u_host_if.u_arbiter._321_",
  "u_core.u_host_if.u_arbiter._334_",
  "u_core.u_host_if.u_arbiter._335_",
  "u_core.u_host_if.u_arbiter._341_",
  "u_core.u_host_if.u_arbiter._347_",
  "u_core.u_host_if.u_arbiter._348_",
  "u_core.u_host_if.u_arbiter._349_",
  "u_core.u_host_if.u_decoder._373_",
  "u_core.u_host_if.u_decoder._407_",
  "u_core.u_host_if.u_decoder._430_",
  "u_core.u_host_if.u_decoder._450_",
  "u_core.u_host_if.u_decoder._475_",
  "u_core.u_host_if.u_decoder._487_",
  "u_core.u_host_if.u_decoder._498_",
  "u_core.u_host_if.u_decoder._509_",
  "u_core.u_host_if.u_decoder._524_",
  "u_core.u_host_if.u_decoder._548_",
  "u_core.u_host_if.u_decoder._579_",
  "u_core.u_host_if.u_decoder._583_",
  "u_core.u_host_if.u_decoder._584_",
  "u_core.u_host_if.u_decoder._585_",
  "u_core.u_host_if.u_decoder._586_",
  "u_core.u_host_if.u_decoder._587_",
  "u_core.u_host_if.u_decoder._588_",
  "u_core.u_host_if.u_decoder._589_",
  "u_core.u_host_if.u_decoder._590_",
  "u_core.u_host_if.u_decoder._591_",
  "u_core.u_host_if.u_decoder._592_",
  "u_core.u_host_if.u_decoder._593_",
  "u_core.u_host_if.u_decoder._594_",
  "u_core.u_host_if.u_decoder._595_",
  "u_core.u_host_if.u_decoder._596_",
  "u_core.u_host_if.u_decoder._597_",
  "u_core.u_host_if.u_decoder._598_",
  "u_core.u_host_if.u_decoder._599_",
  "u_core.u_host_if.u_decoder._600_",
  "u_core.u_host_if.u_decoder._604_",
  "u_core.u_host_if.u_decoder._605_",
  "u_core.u_host_if.u_decoder._606_",
  "u_core.u_host_if.u_decoder._625_",
  "u_core.u_host_if.u_decoder._626_",
  "u_core.u_host_if.u_decoder._627_",
  "u_core.u_host_if.u_decoder._628_",
  "u_core.u_host_if.u_decoder._644_",
  "u_core.u_host_if.u_decoder._645_",
  "u_core.u_host_if.u_decoder._646_",
  "u_core.u_host_if.u_decoder._647_",
  "u_core.u_host_if.u_decoder._648_",
  "u_core.u_host_if.u_decoder._649_",
  "u_core.u_host_if.u_decoder._650_",
  "u_core.u_host_if.u_decoder._651_",
  "u_core.u_host_if.u_decoder._652_",
  "u_core.u_host_if.u_decoder.place15846",
  "u_core.u_host_if.u_decoder.place15938",
  "u_core.u_host_if.u_decoder.place15939",
  "u_core.u_host_if.u_decoder.place15940",
  "u_core.u_host_if.u_decoder.place15941",
  "u_core.u_host_if.u_events._0922_",
  "u_core.u_host_if.u_in_fifo._443_",
  "u_core.u_host_if.u_in_fifo._484_",
  "u_core.u_host_if.u_in_fifo._485_",
  "u_core.u_host_if.u_in_fifo._500_",
  "u_core.u_host_if.u_in_fifo._503_",
  "u_core.u_host_if.u_in_fifo._504_",
  "u_core.u_host_if.u_in_fifo._505_",
  "u_core.u_host_if.u_in_fifo._520_",
  "u_core.u_host_if.u_in_fifo._521_",
  "u_core.u_host_if.u_in_fifo._534_",
  "u_core.u_host_if.u_in_fifo._535_",
  "u_core.u_host_if.u_in_fifo._549_",
  "u_core.u_host_if.u_in_fifo._550_",
  "u_core.u_host_if.u_in_fifo._551_",
  "u_core.u_host_if.u_in_fifo._552_",
  "u_core.u_host_if.u_in_fifo._553_",
  "u_core.u_host_if.u_in_fifo._554_",
  "u_core.u_host_if.u_in_fifo._555_",
  "u_core.u_host_if.u_in_fifo._559_",
  "u_core.u_host_if.u_in_fifo._560_",
  "u_core.u_host_if.u_in_fifo._561_",
  "u_core.u_host_if.u_in_fifo._562_",
  "u_core.u_host_if.u_in_fifo._563_",
  "u_core.u_host_if.u_in_fifo._575_",
  "u_core.u_host_if.u_in_fifo._576_",
  "u_core.u_host_if.u_in_fifo._577_",
  "u_core.u_host_if.u_in_fifo._590_",
  "u_core.u_host_if.u_in_fifo._591_",
  "u_core.u_host_if.u_in_fifo._592_",
  "u_core.u_host_if.u_in_fifo._594_",
  "u_core.u_host_if.u_in_fifo._595_",
  "u_core.u_host_if.u_in_fifo._596_",
  "u_core.u_host_if.u_in_fifo._601_",
  "u_core.u_host_if.u_in_fifo._602_",
  "u_core.u_host_if.u_in_fifo._603_",
  "u_core.u_host_if.u_in_fifo._610_",
  "u_core.u_host_if.u_in_fifo._611_",
  "u_core.u_host_if.u_in_fifo._612_",
  "u_core.u_host_if.u_in_fifo._613_",
  "u_core.u_host_if.u_in_fifo._614_",
  "u_core.u_host_if.u_in_fifo._615_",
  "u_core.u_host_if.u_in_fifo._616_",
  "u_core.u_host_if.u_in_fifo._617_",
  "u_core.u_host_if.u_in_fifo._618_",
  "u_core.u_host_if.u_in_fifo._622_",
  "u_core.u_host_if.u_in_fifo._623_",
  "u_core.u_host_if.u_in_fifo._624_",
  "u_core.u_host_if.u_in_fifo._625_",
  "u_core.u_host_if.u_in_fifo._637_",
  "u_core.u_host_if.u_in_fifo._638_",
  "u_core.u_host_if.u_in_fifo._648_",
  "u_core.u_host_if.u_in_fifo._649_",
  "u_core.u_host_if.u_in_fifo._651_",
  "u_core.u_host_if.u_in_fifo._652_",
  "u_core.u_host_if.u_in_fifo._653_",
  "u_core.u_host_if.u_in_fifo._654_",
  "u_core.u_host_if.u_in_fifo._655_",
  "u_core.u_host_if.u_in_fifo._659_",
  "u_core.u_host_if.u_in_fifo._660_",
  "u_core.u_host_if.u_in_fifo._661_",
  "u_core.u_host_if.u_in_fifo._662_",
  "u_core.u_host_if.u_in_fifo._674_",
  "u_core.u_host_if.u_in_fifo._675_",
  "u_core.u_host_if.u_in_fifo._679_",
  "u_core.u_host_if.u_in_fifo._680_",
  "u_core.u_host_if.u_in_fifo._682_",
  "u_core.u_host_if.u_in_fifo._683_",
  "u_core.u_host_if.u_in_fifo._684_",
  "u_core.u_host_if.u_in_fifo._686_",
  "u_core.u_host_if.u_in_fifo._687_",
  "u_core.u_host_if.u_in_fifo._689_",
  "u_core.u_host_if.u_in_fifo._690_",
  "u_core.u_host_if.u_in_fifo._691_",
  "u_core.u_host_if.u_in_fifo._692_",
  "u_core.u_host_if.u_in_fifo._693_",
  "u_core.u_host_if.u_in_fifo._694_",
  "u_core.u_host_if.u_in_fifo._695_",
  "u_core.u_host_if.u_in_fifo._696_",
  "u_core.u_host_if.u_in_fifo._697_",
  "u_core.u_host_if.u_in_fifo._701_",
  "u_core.u_host_if.u_in_fifo._702_",
  "u_core.u_host_if.u_in_fifo._703_",
  "u_core.u_host_if.u_in_fifo._707_",
  "u_core.u_host_if.u_in_fifo._708_",
  "u_core.u_host_if.u_in_fifo._710_",
  "u_core.u_host_if.u_in_fifo._711_",
  "u_core.u_host_if.u_in_fifo._712_",
  "u_core.u_host_if.u_in_fifo._713_",
  "u_core.u_host_if.u_in_fifo._714_",
  "u_core.u_host_if.u_in_fifo._728_",
  "u_core.u_host_if.u_in_fifo._729_",
  "u_core.u_host_if.u_in_fifo._730_",
  "u_core.u_host_if.u_in_fifo._731_",
  "u_core.u_host_if.u_in_fifo._732_",
  "u_core.u_host_if.u_in_fifo._733_",
  "u_core.u_host_if.u_in_fifo._734_",
  "u_core.u_host_if.u_in_fifo.hold24455",
  "u_core.u_host_if.u_in_fifo.hold24456",
  "u_core.u_host_if.u_in_fifo.hold24467",
  "u_core.u_host_if.u_in_fifo.hold24472",
  "u_core.u_host_if.u_in_fifo.hold24473",
  "u_core.u_host_if.u_in_fifo.hold24567",
  "u_core.u_host_if.u_in_fifo.hold24590",
  "u_core.u_host_if.u_in_fifo.place15755",
  "u_core.u_host_if.u_in_fifo.place15756",
  "u_core.u_host_if.u_in_fifo.place15757",
  "u_core.u_host_if.u_in_fifo.place15758",
  "u_core.u_host_if.u_in_fifo.place15759",
  "u_core.u_host_if.u_in_fifo.place15760",
  "u_core.u_host_if.u_in_fifo.place15762",
  "u_core.u_host_if.u_in_fifo.place15804",
  "u_core.u_host_if.u_in_fifo.place15805",
  "u_core.u_host_if.u_in_fifo.place15806",
  "u_core.u_host_if.u_in_fifo.place15885",
  "u_core.u_recon._05222_",
  "u_core.u_recon._05229_",
  "u_core.u_recon._05230_",
  "u_core.u_recon._05251_",
  "u_core.u_recon._05263_",
  "u_core.u_recon._05264_",
  "u_core.u_recon._05272_",
  "u_core.u_recon._05273_",
  "u_core.u_recon._05275_",
  "u_core.u_recon._05276_",
  "u_core.u_recon._05278_",
  "u_core.u_recon._05279_",
  "u_core.u_recon._05280_",
  "u_core.u_recon._05282_",
  "u_core.u_recon._05283_",
  "u_core.u_recon._05286_",
  "u_core.u_recon._05289_",
  "u_core.u_recon._05292_",
  "u_core.u_recon._05293_",
  "u_core.u_recon._05297_",
  "u_core.u_recon._05300_",
  "u_core.u_recon._05303_",
  "u_core.u_recon._08140_",
  "u_core.u_recon._08142_",
  "u_core.u_recon._08143_",
  "u_core.u_recon._08144_",
  "u_core.u_recon._08465_",
  "u_core.u_recon._08469_",
  "u_core.u_recon._08470_",
  "u_core.u_recon._08471_",
  "u_core.u_recon._08472_",
  "u_core.u_recon._08473_",
  "u_core.u_recon._08477_",
  "u_core.u_recon._08478_",
  "u_core.u_recon._08479_",
  "u_core.u_recon._08482_",
  "u_core.u_recon._08483_",
  "u_core.u_recon._08484_",
  "u_core.u_recon._08485_",
  "u_core.u_recon._08489_",
  "u_core.u_recon._08490_",
  "u_core.u_recon._08491_",
  "u_core.u_recon._08492_",
  "u_core.u_recon._08497_",
  "u_core.u_recon._08498_",
  "u_core.u_recon._08499_",
  "u_core.u_recon._08500_",
  "u_core.u_recon._08505_",
  "u_core.u_recon._08506_",
  "u_core.u_recon._08507_",
  "u_core.u_recon._08508_",
  "u_core.u_recon._08509_",
  "u_core.u_recon._08513_",
  "u_core.u_recon._08514_",
  "u_core.u_recon._08515_",
  "u_core.u_recon._08516_",
  "u_core.u_recon._08521_",
  "u_core.u_recon._08522_",
  "u_core.u_recon._08523_",
  "u_core.u_recon._08524_",
  "u_core.u_recon._08529_",
  "u_core.u_recon._08530_",
  "u_core.u_recon._08531_",
  "u_core.u_recon._08532_",
  "u_core.u_recon._08534_",
  "u_core.u_recon._08535_",
  "u_core.u_recon._08537_",
  "u_core.u_recon._08538_",
  "u_core.u_recon._08539_",
  "u_core.u_recon._08540_",
  "u_core.u_recon._08541_",
  "u_core.u_recon._08542_",
  "u_core.u_recon._08543_",
  "u_core.u_recon._08544_",
  "u_core.u_recon._08545_",
  "u_core.u_recon._08546_",
  "u_core.u_recon._08547_",
  "u_core.u_recon._08548_",
  "u_core.u_recon._09869_",
  "u_core.u_recon._09870_",
  "u_core.u_recon._09871_",
  "u_core.u_recon._09872_",
  "u_core.u_recon._09894_",
  "u_core.u_recon._09895_",
  "u_core.u_recon._09896_",
  "u_core.u_recon._09907_",
  "u_core.u_recon._09909_",
  "u_core.u_recon._09910_",
  "u_core.u_recon._09911_",
  "u_core.u_recon._09912_",
  "u_core.u_recon._09913_",
  "u_core.u_recon._09914_",
  "u_core.u_recon._09916_",
  "u_core.u_recon._09917_",
  "u_core.u_recon._09918_",
  "u_core.u_recon._09919_",
  "u_core.u_recon._09923_",
  "u_core.u_recon._09924_",
  "u_core.u_recon._09931_",
  "u_core.u_recon._09932_",
  "u_core.u_recon._09933_",
  "u_core.u_recon._09934_",
  "u_core.u_recon._09935_",
  "u_core.u_recon._09936_",
  "u_core.u_recon._09937_",
  "u_core.u_recon._09938_",
  "u_core.u_recon._09939_",
  "u_core.u_recon._09940_",
  "u_core.u_recon._09941_",
  "u_core.u_recon._09943_",
  "u_core.u_recon._09944_",
  "u_core.u_recon._09945_",
  "u_core.u_recon._09946_",
  "u_core.u_recon._09947_",
  "u_core.u_recon._09948_",
  "u_core.u_recon._09949_",
  "u_core.u_recon._09950_",
  "u_core.u_recon._09959_",
  "u_core.u_recon._09962_",
  "u_core.u_recon._09963_",
  "u_core.u_recon._09964_",
  "u_core.u_recon._09968_",
  "u_core.u_recon._09969_",
  "u_core.u_recon._09970_",
  "u_core.u_recon._09972_",
  "u_core.u_recon._09973_",
  "u_core.u_recon._09974_",
  "u_core.u_recon._09976_",
  "u_core.u_recon._09977_",
  "u_core.u_recon._09978_",
  "u_core.u_recon._09979_",
  "u_core.u_recon._09980_",
  "u_core.u_recon._09981_",
  "u_core.u_recon._09983_",
  "u_core.u_recon._09985_",
  "u_core.u_recon._09986_",
  "u_core.u_recon._09987_",
  "u_core.u_recon._09989_",
  "u_core.u_recon._09990_",
  "u_core.u_recon._09992_",
  "u_core.u_recon._09993_",
  "u_core.u_recon._09994_",
  "u_core.u_recon._09995_",
  "u_core.u_recon._09996_",
  "u_core.u_recon._09998_",
  "u_core.u_recon._09999_",
  "u_core.u_recon._10000_",
  "u_core.u_recon._10001_",
  "u_core.u_recon._10002_",
  "u_core.u_recon._10003_",
  "u_core.u_recon._10005_",
  "u_core.u_recon._10006_",
  "u_core.u_recon._10013_",
  "u_core.u_recon._10017_",
  "u_core.u_recon._10018_",
  "u_core.u_recon._10019_",
  "u_core.u_recon._10020_",
  "u_core.u_recon._10022_",
  "u_core.u_recon._10023_",
  "u_core.u_recon._10024_",
  "u_core.u_recon._10025_",
  "u_core.u_recon._10026_",
  "u_core.u_recon._10027_",
  "u_core.u_recon._10028_",
  "u_core.u_recon._10029_",
  "u_core.u_recon._10030_",
  "u_core.u_recon._10031_",
  "u_core.u_recon._10032_",
  "u_core.u_recon._10033_",
  "u_core.u_recon._10034_",
  "u_core.u_recon._10035_",
  "u_core.u_recon._10036_",
  "u_core.u_recon._10037_",
  "u_core.u_recon._10038_",
  "u_core.u_recon._10039_",
  "u_core.u_recon._10040_",
  "u_core.u_recon._10041_",
  "u_core.u_recon._10042_",
  "u_core.u_recon._10043_",
  "u_core.u_recon._10044_",
  "u_core.u_recon._10046_",
  "u_core.u_recon._10047_",
  "u_core.u_recon._10048_",
  "u_core.u_recon._10049_",
  "u_core.u_recon._10050_",
  "u_core.u_recon._10051_",
  "u_core.u_recon._10052_",
  "u_core.u_recon._10053_",
  "u_core.u_recon._10054_",
  "u_core.u_recon._10055_",
  "u_core.u_recon._10056_",
  "u_core.u_recon._10061_",
  "u_core.u_recon._10062_",
  "u_core.u_recon._10063_",
  "u_core.u_recon._10064_",
  "u_core.u_recon._10065_",
  "u_core.u_recon._10066_",
  "u_core.u_recon._10067_",
  "u_core.u_recon._10068_",
  "u_core.u_recon._10069_",
  "u_core.u_recon._10070_",
  "u_core.u_recon._10071_",
  "u_core.u_recon._10072_",
  "u_core.u_recon._10073_",
  "u_core.u_recon._10074_",
  "u_core.u_recon._10246_",
  "u_core.u_recon._10247_",
  "u_core.u_recon._10248_",
  "u_core.u_recon._10249_",
  "u_core.u_recon._10250_",
  "u_core.u_recon._10251_",
  "u_core.u_recon._10257_",
  "u_core.u_recon._10258_",
  "u_core.u_recon._10259_",
  "u_core.u_recon._10260_",
  "u_core.u_recon._10261_",
  "u_core.u_recon._10262_",
  "u_core.u_recon._10413_",
  "u_core.u_recon._10414_",
  "u_core.u_recon._10415_",
  "u_core.u_recon._10416_",
  "u_core.u_recon._10417_",
  "u_core.u_recon._10418_",
  "u_core.u_recon._10419_",
  "u_core.u_recon._10420_",
  "u_core.u_recon._10421_",
  "u_core.u_recon._10422_",
  "u_core.u_recon._10423_",
  "u_core.u_recon._10424_",
  "u_core.u_recon._10425_",
  "u_core.u_recon._10426_",
  "u_core.u_recon.place16325",
  "u_core.u_recon.place16334",
  "u_core.u_recon.place16335",
  "u_core.u_recon.place16336",
  "u_core.u_recon.place16492",
  "u_core.u_recon.place16493",
  "u_core.u_recon.place16494",
  "u_core.u_recon.place16495",
  "u_core.u_recon.place16496",
  "u_core.u_recon.place16853",
  "u_core.u_recon.place16854",
  "u_core.u_recon.place16855",
  "u_core.u_sifter._1088_",
  "u_core.u_sifter._1089_",
  "u_core.u_sifter._1937_",
  "u_core.u_sifter._1940_",
  "u_core.u_sifter._1941_",
  "u_core.u_sifter._1950_",
  "u_core.u_sifter._1951_",
  "u_core.u_sifter._1952_",
  "u_core.u_sifter._1953_",
  "u_core.u_sifter._1954_",
  "u_core.u_sifter._1956_",
  "u_core.u_sifter._1957_",
  "u_core.u_sifter._1992_",
  "u_core.u_sifter._1993_",
  "u_core.u_sifter._1999_",
  "u_core.u_sifter._2000_",
  "u_core.u_toeplitz._2912_",
  "u_core.u_toeplitz._2913_",
  "u_core.u_toeplitz._2915_",
  "u_core.u_toeplitz._2916_",
  "u_core.u_toeplitz._2918_",
  "u_core.u_toeplitz._2919_",
  "u_core.u_toeplitz._2920_",
  "u_core.u_toeplitz._2921_",
  "u_core.u_toeplitz._2922_",
  "u_core.u_toeplitz._2923_",
  "u_core.u_toeplitz._2924_",
  "u_core.u_toeplitz._2925_",
  "u_core.u_toeplitz._2926_",
  "u_core.u_toeplitz._2927_",
  "u_core.u_toeplitz._2928_",
  "u_core.u_toeplitz.place16643",
  "u_core.u_toeplitz.place17071",
  # New flops of the patch, each clocked from a leaf net of its domain's tree.
  "u_core.u_host_if.own_pending$_DFF_PN0_",
  "u_core.u_host_if.u_decoder.word_valid$_DFF_PN0_",
  "u_core.u_host_if.u_mask.marker_events_ahead[0]$_DFFE_PN0P_",
  "u_core.u_host_if.u_mask.marker_events_ahead[1]$_DFFE_PN0P_",
  "u_core.u_host_if.u_mask.marker_events_ahead[2]$_DFFE_PN0P_",
  "u_core.u_host_if.u_mask.marker_events_ahead[3]$_DFFE_PN0P_",
  "u_core.u_recon.queue_num[16]$_DFFE_PN0P_",
  "u_core.u_recon.queue_num[17]$_DFFE_PN0P_",
  "u_core.u_recon.queue_num[18]$_DFFE_PN0P_",
  "u_core.u_recon.queue_num[19]$_DFFE_PN0P_",
  "u_core.u_recon.queue_num[20]$_DFFE_PN0P_",
  "u_core.u_recon.queue_num[21]$_DFFE_PN0P_",
  "u_core.u_recon.queue_num[22]$_DFFE_PN0P_",
  "u_core.u_recon.queue_num[23]$_DFFE_PN0P_",
  "u_core.u_recon.queue_slot[4]$_DFFE_PN0P_",
  "u_core.u_recon.queue_slot[5]$_DFFE_PN0P_",
  "u_core.u_sifter.det_abandoned$_DFFE_PN0P_",
]
# END ECO EXCEPTIONS

# CORNERS
# The pad ring's own Liberty joins each corner of the kit.

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan shift ports, from the interface note's port timing: inputs valid 10 ns
# after the scan clock edge with 2 ns hold, outputs within 25 ns into 10 pF.

[[timing.port]]
name = ["host_in_valid", "host_in_data"]
modes = ["shift"]
input_ns = [2.0, 10.0]

# The other inputs are held by the tester and share the scan inputs' budget.

[[timing.port]]
name = ["det_valid", "det_click", "det_basis", "det_bit", "host_out_ready", "key_ready"]
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = ["host_out_data"]
modes = ["shift"]
output_ns = [0.0, 25.0]
load_ff = 10000.0

# SCAN
# Chains are stitched after placement through the existing host pads, and a
# gate at each host_out_data pad passes the chain end in test mode. Both are
# compared in functional use, with test_mode low.

[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains, their input gates and output multiplexers are added after placement and act only with test_mode high"

# OUTPUT PADS
# The board's 10 pF lies above the output pads' own Liberty limits (0.7 to
# 2.6 pF, 1.2 ns), though their delay tables reach it, so the pads' outside
# pins are held to the tables' range instead.

[[timing.macro_pin]]
name = ["u_pad_host_in_ready/pad", "u_pad_host_out_valid/pad", "u_pad_host_out_data_*/pad", "u_pad_key_valid/pad", "u_pad_key_data_*/pad"]
reason = "the board load of 10 pF is beyond the output pad's Liberty limit but inside its delay tables"

# CROSSINGS
# Shift mode first: the reset synchronizers are bypassed there, so the pins
# reach the flops directly while the tester holds them still.

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_det_n", "rst_host_n"]
reason = "in shift the reset pins bypass their synchronizers and are held by the tester around every shift edge"

# Every clock-domain FIFO passes its pointers in Gray code through two-flop
# synchronizers.

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_det_if.u_fifo.taken_gray", "u_core.u_det_if.u_fifo.taken_ptr[4]", "u_core.u_det_if.u_fifo.wr_gray", "u_core.u_det_if.u_fifo.wr_ptr[4]", "u_core.u_host_if.u_in_fifo.taken_gray", "u_core.u_host_if.u_in_fifo.taken_ptr[3]", "u_core.u_host_if.u_in_fifo.wr_gray", "u_core.u_host_if.u_in_fifo.wr_ptr[3]", "u_core.u_host_if.u_out_fifo.taken_gray", "u_core.u_host_if.u_out_fifo.taken_ptr[3]", "u_core.u_host_if.u_out_fifo.wr_gray", "u_core.u_host_if.u_out_fifo.wr_ptr[3]", "u_core.u_key_if.u_fifo.taken_gray", "u_core.u_key_if.u_fifo.taken_ptr[5]", "u_core.u_key_if.u_fifo.wr_gray", "u_core.u_key_if.u_fifo.wr_ptr[5]"]
reason = "Gray-coded FIFO pointers; the top bit of the binary pointer equals the Gray code's and synthesis merged the two"

# The sifter's started flag is a level from a flop of its own, held for
# the whole segment, and enters the detector domain through a two-flop
# synchronizer.

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sifter.sift_started"]
reason = "a level that changes only at the start and end of a sifting segment, synchronized in det_if"

# FIFO words are read only after the write pointer that covers them has
# passed the synchronizer.

[[crossing]]
scheme = "qualified"
from = ["u_core.u_det_if.u_fifo.g_entry[*].value", "u_core.u_host_if.u_in_fifo.g_entry[*].value", "u_core.u_host_if.u_out_fifo.g_entry[*].value", "u_core.u_key_if.u_fifo.g_entry[*].value"]
reason = "FIFO words, held from their write until the synchronized write pointer lets the read side load them"

# Resets are asserted asynchronously and released through synchronizers in
# each domain that they clear.

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_det_n", "rst_host_n"]
reason = "reset pins, released through a two-flop synchronizer in every domain they clear"

# POWER
# Full load is the sustained run's window in which sifting, reconciliation and
# the hash are all busy.

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
