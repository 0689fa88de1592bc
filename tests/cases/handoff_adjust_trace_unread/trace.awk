# One traced point loses its slack
$1 == "host_req_valid" && $2 == "rise" && $3 == 20 && $4 == 20 { $5 = "-" }
{ print }
