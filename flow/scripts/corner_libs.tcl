# Liberty files of one corner (slow or fast) for the flow's threshold voltages and the given SRAMs

proc corner_libs {corner srams} {
    set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set tag [dict get {slow SS fast FF} $corner]
    set libs {}
    foreach vt {LVT RVT SLVT} {
        lappend libs $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach sram $srams {
        lappend libs $dir/$sram.lib
    }
    return $libs
}
