// End-to-end receiver assembly
#pragma once
#include <string>

namespace trm {

// Receiver unit headers that are not in model/rx yet
inline std::string missing_units() {
    std::string missing;
#if !__has_include("../rx/mf_rrc.h")
    missing += " mf_rrc.h";
#endif
#if !__has_include("../rx/tr_loop.h")
    missing += " tr_loop.h";
#endif
#if !__has_include("../rx/hdr_corr.h")
    missing += " hdr_corr.h";
#endif
#if !__has_include("../rx/tr_chain.h")
    missing += " tr_chain.h";
#endif
#if !__has_include("../rx/align_pace.h")
    missing += " align_pace.h";
#endif
#if !__has_include("../rx/mon_link.h")
    missing += " mon_link.h";
#endif
#if !__has_include("../rx/eq_filter.h")
    missing += " eq_filter.h";
#endif
#if !__has_include("../rx/trk_loop.h")
    missing += " trk_loop.h";
#endif
#if !__has_include("../rx/trk_refine.h")
    missing += " trk_refine.h";
#endif
#if !__has_include("../rx/trk_sincos.h")
    missing += " trk_sincos.h";
#endif
#if !__has_include("../rx/eq_tracker.h")
    missing += " eq_tracker.h";
#endif
#if !__has_include("../rx/qam_slice.h")
    missing += " qam_slice.h";
#endif
#if !__has_include("../rx/soft_demap.h")
    missing += " soft_demap.h";
#endif
#if !__has_include("../rx/fs_sync.h")
    missing += " fs_sync.h";
#endif
#if !__has_include("../rx/dfm_stream.h")
    missing += " dfm_stream.h";
#endif
#if !__has_include("../rx/dfm_link.h")
    missing += " dfm_link.h";
#endif
#if !__has_include("../rx/merge_link.h")
    missing += " merge_link.h";
#endif
#if !__has_include("../rx/acq_seq.h")
    missing += " acq_seq.h";
#endif
    return missing.empty() ? missing : missing.substr(1);
}

}  // namespace trm
