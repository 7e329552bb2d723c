// ---------------------------------------------------------------------------
// models.f
// Simulation models of macros and kit cells
// ---------------------------------------------------------------------------

rtl/models/fakeram_256x128.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
