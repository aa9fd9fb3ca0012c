# Exceptions of the ECO's frozen check, written by flow/eco_frozen.py from the ECO stage's changes

[frozen]
except = [
    "_39900_",
    "_39904_",
    "_39905_",
    "_39906_",
    "_39907_",
    "_39908_",
    "_39909_",
    "_39917_",
    "_39920_",
    "_39921_",
    "_39922_",
    "_39923_",
    "_39924_",
    "_39926_",
    "_39928_",
    "_39929_",
    "_39931_",
    "_39932_",
    "_39950_",
    "_39969_",
    "_39973_",
    "_39995_",
    "_39999_",
    "_40000_",
    "_40001_",
    "_40002_",
    "_40003_",
    "_40004_",
    "_40005_",
    "_40006_",
    "_40007_",
    "_40015_",
    "_40017_",
    "_40020_",
    "_40024_",
    "_40025_",
    "_40026_",
    "_40029_",
    "_40030_",
    "_40031_",
    "_40037_",
    "_40038_",
    "_40039_",
    "_40042_",
    "_40044_",
    "_40045_",
    "_40046_",
    "_40047_",
    "_40048_",
    "_40054_",
    "_40058_",
    "_40059_",
    "_40065_",
    "_40068_",
    "_40069_",
    "_40073_",
    "_40076_",
    "_40077_",
    "_40084_",
    "_40085_",
    "_40096_",
    "_40097_",
    "_40102_",
    "_40103_",
    "_40110_",
    "_40111_",
    "_40118_",
    "_40119_",
    "_54844_",
    "hold66038",
    "hold66039",
    "hold66040",
    "hold66041",
    "hold66042",
    "hold66053",
    "hold66054",
    "hold66055",
    "hold66056",
    "hold66057",
    "hold66073",
    "hold66074",
    "hold66075",
    "hold66076",
    "hold66077",
    "hold66078",
    "hold66079",
    "hold66080",
    "hold66081",
    "hold66082",
    "hold66083",
    "hold66084",
    "hold66085",
    "hold66086",
    "hold66087",
    "hold66093",
    "hold66094",
    "hold66095",
    "hold66096",
    "hold66097",
    "hold66098",
    "hold66099",
    "hold66100",
    "hold66101",
    "hold66102",
    "hold66108",
    "hold66109",
    "hold66110",
    "hold66111",
    "hold66125",
    "hold66126",
    "hold66127",
    "hold66134",
    "hold66135",
    "hold66136",
    "hold66152",
    "hold66153",
    "hold66154",
    "hold68038",
    "hold68039",
    "hold83198",
    "rebuffer22743",
    "rebuffer22745",
    "rebuffer22746",
    "rebuffer22747",
    "rebuffer22748",
    "rebuffer22749",
    "rebuffer30463",
    "rebuffer30734",
    "rebuffer38275",
    "u_stall.*",
    "u_regs.stall_clear*",
]
reason = "The stall counter ECO removes the start cells of the read select and decode that the new netlist no longer uses. Three more became new gates in other places under the update and take new names. Its 35 new registers (u_stall.* and u_regs.stall_clear) join leaf nets of the ungated core and CFG_CLK trees, which add no clock buffer."
