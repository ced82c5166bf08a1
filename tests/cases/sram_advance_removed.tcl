# Built tree with the SRAM clock advance taken out

# Each SRAM clock pin moves onto the leaf net that clocks one of its read
# capture registers, as an unadvanced tree would leave it.
read_db $::env(IEX_ODB)
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach port {A B} {
        set clock [$inst findITerm ${port}_CLK]
        if {$clock eq "NULL"} {
            continue
        }
        set leaf ""
        foreach output [$inst getITerms] {
            if {$leaf ne "" || ![string match ${port}_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                set capture [[$load getInst] findITerm CLK]
                if {$capture ne "NULL" && [$capture getNet] ne "NULL"} {
                    set leaf [$capture getNet]
                    break
                }
            }
        }
        if {$leaf ne ""} {
            [$clock getNet] setDoNotTouch 0
            $leaf setDoNotTouch 0
            $clock disconnect
            $clock connect $leaf
            incr moved
        }
    }
}
puts "sram_advance_removed: $moved SRAM clock pins moved onto their capture registers' leaf nets"
write_db $::env(IEX_CASE_ODB)
