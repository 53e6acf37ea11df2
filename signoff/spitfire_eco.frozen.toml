# Written by scripts/eco_changes.py from the routed DEFs of release 1.0.1 and of the ECO.
[frozen]
start = "build/spitfire/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_15924_",
    "_15925_",
    "_15932_",
    "_15933_",
    "_15934_",
    "_15935_",
    "_15936_",
    "_15937_",
    "_15941_",
    "_17480_",
    "_17579_",
    "_17594_",
    "_17595_",
    "_17596_",
    "_17600_",
    "_17601_",
    "_17605_",
    "_17606_",
    "_17607_",
    "_17608_",
    "_17609_",
    "_17610_",
    "_17611_",
    "_17612_",
    "_17613_",
    "_17614_",
    "_17615_",
    "_17616_",
    "_17617_",
    "_17618_",
    "_17622_",
    "_17623_",
    "_17624_",
    "_17625_",
    "_17626_",
    "_17627_",
    "_17628_",
    "_17629_",
    "_17630_",
    "_17631_",
    "_17632_",
    "_17633_",
    "_17634_",
    "_17635_",
    "_17940_",
    "_17941_",
    "_17953_",
    "_17954_",
    "_17955_",
    "_17965_",
    "_17966_",
    "_17967_",
    "_17968_",
    "_17969_",
    "_17970_",
    "_17971_",
    "_17972_",
    "_17973_",
    "_17974_",
    "_17976_",
    "_17977_",
    "_17978_",
    "_17979_",
    "_17980_",
    "_17981_",
    "_17982_",
    "_17983_",
    "_17984_",
    "_17985_",
    "_17986_",
    "_17988_",
    "_17989_",
    "_17992_",
    "_17993_",
    "_17994_",
    "_17995_",
    "_17996_",
    "_17997_",
    "_18198_",
    "_18305_",
    "_18314_",
    "_18315_",
    "_18316_",
    "_18318_",
    "_18319_",
    "_18323_",
    "_18324_",
    "_18325_",
    "_18326_",
    "_18327_",
    "_18328_",
    "_18329_",
    "_18330_",
    "_18333_",
    "_18334_",
    "_18335_",
    "_18336_",
    "_18337_",
    "_18338_",
    "_18339_",
    "_18340_",
    "_18341_",
    "_18342_",
    "_18343_",
    "_18344_",
    "_18345_",
    "_18346_",
    "_18347_",
    "_18348_",
    "_18349_",
    "_18350_",
    "_18351_",
    "_18352_",
    "_18353_",
    "_18354_",
    "_18534_",
    "_18535_",
    "_18537_",
    "_18538_",
    "_18539_",
    "_18540_",
    "_18541_",
    "_18543_",
    "_18544_",
    "_18545_",
    "_18546_",
    "_18547_",
    "_18548_",
    "_18549_",
    "_18550_",
    "_18551_",
    "_18552_",
    "_18553_",
    "_18554_",
    "_18555_",
    "_18556_",
    "_18557_",
    "_18558_",
    "_18559_",
    "_18560_",
    "_18561_",
    "_18562_",
    "_18563_",
    "_18564_",
    "_18565_",
    "load_slew9840",
    "load_slew9841",
    "load_slew9842",
    "load_slew9843",
    "load_slew9844",
    "load_slew9845",
    "load_slew9846",
    "load_slew9882",
    "load_slew9917",
    "load_slew9918",
    "load_slew9919",
    "load_slew9920",
    "load_slew9921",
    "load_slew9922",
    "load_slew9923",
    "load_slew9934",
    "load_slew9935",
    "load_slew9936",
    "load_slew9937",
    "load_slew9938",
    "rebuffer3230",
    "rebuffer3397",
    "rebuffer3398",
    "rebuffer3399",
    "rebuffer3400",
    "rebuffer3401",
    "rebuffer3402",
    "rebuffer3403",
    "rebuffer3404",
]
reason = "the cells of the release that computed the old chi-square field and are dead after the change; nothing else of the release is removed, moved or resized"
