# the first partition register with 40 to 60 ps of setup slack loses 20 ps of it
BEGIN { FS = OFS = "\t" }
!lowered && $1 == "setup" && $2 ~ /^u_hist0\// && $3 + 0 >= 40 && $3 + 0 < 60 { $3 = sprintf("%.3f", $3 - 20); lowered = 1 }
{ print }
END { if (!lowered) exit 1 }
