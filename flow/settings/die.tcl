# die plan
# four partitions stacked north to south between the west column and the
# east strip, with channels between them and the middle strip below u_part1
set column_width 46.0
set east_strip_width 3.0
set middle_strip_rows 9
set channel 2.0
