# Every cell of cluster 03 taken out, with its connections
BEGIN { prefix = "spare_03_" }
$1 == "COMPONENTS" && NF == 3 { section = "components"; $2 -= 13 }
$1 == "NETS" && NF == 3 { section = "nets" }
$1 == "END" { section = "" }
section == "components" && $1 == "-" && index($2, prefix) == 1 { next }
section == "nets" && ($1 == "-" || $1 == "(") { gsub("\\( " prefix "[^ ]+ [^ ]+ \\) ?", ""); if (NF == 0) next }
{ print }
