# the partition's power report with every standard cell at three times its power
BEGIN { FS = OFS = "\t"; CONVFMT = "%.17g" }
NR > 1 && $2 !~ /^fake/ { for (column = 3; column <= 6; column++) $column = $column * 3 }
{ print }
