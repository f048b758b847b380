# Cluster 03 without its xor2
BEGIN { cell = "spare_03_xor2" }
$1 == "COMPONENTS" && NF == 3 { section = "components"; $2 -= 1 }
$1 == "NETS" && NF == 3 { section = "nets" }
$1 == "END" { section = "" }
section == "components" && $1 == "-" && $2 == cell { next }
section == "nets" && ($1 == "-" || $1 == "(") { gsub("\\( " cell " [^ ]+ \\) ?", ""); if (NF == 0) next }
{ print }
