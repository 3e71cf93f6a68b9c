`verilator_config

// The tile is verilated once as a block of its own, which the sixteen
// instances share
hier_block -module "ondol_tile"
