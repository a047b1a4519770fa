# Drop the adapter A input valid pin from the abstract
$1 == "PIN" && $2 == "adpa_in_valid" { skipping = 1 }
!skipping { print }
skipping && $1 == "END" && $2 == "adpa_in_valid" { skipping = 0 }
