// Final decisions and soft metrics
#pragma once
#include <array>

#include "num.h"
#include "qam_slice.h"

namespace trm {

constexpr int SOFT_LLR_BITS = 5;

template <class N>
struct SoftSymbol {
    QamDecision<N> decision;
    std::array<typename N::value, 10> llr{};  // bit j in time at index j
    bool low = false;
};

template <class N>
class SoftDemap {
public:
    using V = typename N::value;

    static SoftSymbol<N> demap(V y_re, V y_im, int order, int low_threshold) {
        const int k = QamSlice<N>::clamp_order(order);
        const int k_i = (k + 1) / 2;
        const int k_q = k / 2;
        SoftSymbol<N> out;
        out.decision = QamSlice<N>::slice(y_re, y_im, k);
        axis(y_re, k_i, k_i, out.llr.data());
        axis(y_im, k_q, k_i, out.llr.data() + k_i);
        for (int j = 0; j < k; ++j) {
            const V magnitude = out.llr[j] < 0 ? -out.llr[j] : out.llr[j];
            if (magnitude < V(low_threshold)) out.low = true;
        }
        return out;
    }

private:
    // Metrics of one axis with m bits, in quarter steps of A_k
    static void axis(V y, int m, int k_i, V* llr) {
        V lam = y;
        for (int i = 0; i < m; ++i) {
            if (i > 0) {
                const V boundary = V(int64_t(1) << (15 - k_i + m - i));
                lam = boundary - (lam < 0 ? -lam : lam);
            }
            llr[i] = N::sat(N::shr(lam, 13 - k_i), SOFT_LLR_BITS);
        }
    }
};

}  // namespace trm
