// ---------------------------------------------------------------------------
// bench.f
// Testbench sources after the design and models
// ---------------------------------------------------------------------------

-f rtl/files.f
-f rtl/models.f

tb/vfu_reference.sv
tb/vfu_scene.sv
tb/vfu_tb.sv
