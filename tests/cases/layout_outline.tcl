# Narrows the core by a tenth; the layout check must find the aspect, the frozen outline and the starting utilization off.
source [file join [file dirname [info script]] layout_expect.tcl]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMin] + 9 * [$core dx] / 10}] [$core yMax]]

expect_findings outline {
  {{outline 1.6:1 at 50 % starting utilization} {^core aspect 1\.4[0-9]*, not 1\.6:1}}
  {{outline 1.6:1 at 50 % starting utilization} {the frozen outline is}}
  {{outline 1.6:1 at 50 % starting utilization} {^starting utilization 5[0-9.]+ %, not 50 %}}
}
