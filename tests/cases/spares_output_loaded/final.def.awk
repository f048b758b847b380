# Output Y of cluster 03's nand2_0 joined to the first net between cells
BEGIN { member = "( spare_03_nand2_0 Y )" }
$1 == "NETS" && NF == 3 { section = "nets" }
$1 == "END" { section = "" }
section == "nets" && ($1 == "-" || $1 == "(") {
    found = index($0, member)
    if (found) $0 = substr($0, 1, found - 1) substr($0, found + length(member) + 1)
    if (NF == 0) next
}
section == "nets" && $1 == "-" && !joined && $2 !~ /^spare_/ && $3 == "(" && $4 != "PIN" {
    $0 = "    - " $2 " " member substr($0, index($0, $2) + length($2))
    joined = 1
}
{ print }
