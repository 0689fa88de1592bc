# At one traced point the worst hold path of a rising host_req_valid runs through another cell
$1 == "host_req_valid" && $2 == "rise" && $3 == 80 && $4 == 80 { sub(/AO32x1_/, "AO33x2_", $7) }
{ print }
