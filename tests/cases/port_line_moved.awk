# Sign-off facts with the first setup line from an input port 20 ps higher
BEGIN { FS = OFS = "\t" }
!moved && $1 == "slack" && $2 == "max" && $7 !~ /\// {
    $5 = sprintf("%.6f", $5 + 0.020)
    moved = 1
}
{ print }
END { if (!moved) exit 1 }
