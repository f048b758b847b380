# drain_credit 0.216 um higher
$1 == "PIN" { pin = $2 }
pin == "drain_credit" && $1 == "RECT" { $3 += 0.216; $5 += 0.216 }
$1 == "END" && $2 == pin { pin = "" }
{ print }
