# Chain 0 is reported one flop longer than it is
$1 == "chain" && $2 == 0 { $4 = $4 + 1 }
{ print }
