read_db $::env(SPARE_DB)
set db_block [ord::get_db_block]
set name $::env(SPARE_FLOP)
set inst [$db_block findInst $name]
if {$inst eq "NULL" || ![regexp {^spare_(i[0-9][0-9])_} $name -> island]} {
    puts "no spare flop $name"
    exit 1
}

switch $::env(SPARE_FAULT) {
    scan-enable-high {
        set pin [$inst findITerm SCE]
        $pin disconnect
        $pin connect [$db_block findNet spare_${island}_hi]
        puts "SCE of $name moved to spare_${island}_hi"
    }
    output-load {
        set net [odb::dbNet_create $db_block spare_${island}_q]
        [$inst findITerm Q] connect $net
        set pin [[$db_block findInst spare_${island}_nand2_0] findITerm A]
        $pin disconnect
        $pin connect $net
        puts "Q of $name drives spare_${island}_nand2_0/A"
    }
    default {
        puts "unknown fault $::env(SPARE_FAULT)"
        exit 1
    }
}
write_db $::env(SPARE_OUT)
