# Lengthen chain 3 by one flop in the chain report
$1 == "3" && NF >= 6 { $3 = $3 + 1 }
{ print }
