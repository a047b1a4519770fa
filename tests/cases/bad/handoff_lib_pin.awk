# Drop the adapter A input valid pin group from a timing model
!skipping && /^ *pin\("adpa_in_valid"\) *\{/ { skipping = 1; depth = 0 }
skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) { skipping = 0 }
  next
}
{ print }
