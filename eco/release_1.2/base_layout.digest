Layout digest of az_focuser, written by scripts/layout_digest.py

design     az_focuser
units      DISTANCE MICRONS 1000
die        0 0 2019840 1262520
rows           332  92d5c4eefd23f03ad2d6c9d78ef798424b62cffef69267d47af84eb5c1d6339e
pins           261  a7120819d8c199db0c871453f94936bd55f577fd61bb498a6840926ed829d1c2

instances  group                   count  sha256
           _*_                     27631  0dfd97293526414c32cc1a41a3ef5f276a2c4136cd9861076a1eec085c0a2cd0
           antenna                     8  a11cfad4b34a6f873fc8d7965b18840410bfdf6f63925c57fa8d1307080ac17d
           clock_tree               1451  cc342b756bf775345fde681761581096b3f810f8e5ae5b6a120b304d3fab1a85
           fanout*                  2002  d10066f0e730ed4f067323075296f74c439c04578c3ec0f650d4e12354b0e593
           fill                    84527  be47f4ebca2dcb6f78a871b64a4bfe315f7b5a8b69a52f5422edf4b15b4aac03
           hold*                    2233  d2964b8bf392003a7e75cce84e4b05d048b8a66e50357b5b8d551ad11283892c
           input*                    156  eea367209da1ea3f4e3d53a0ceb72d4d03e7a5257ac21360729bfe6577464bb8
           load_slew*                236  7e95463e25d2acb013c9a8bd803115245323586e59a090c687fb7b8d1b012cc6
           macros                      7  abe556effe231846d171eeee1b14336b2d2ade56944171588dd31c34d7744c1e
           output*                    81  c2b3062ff408444f9bfc5eea072269598d5c4ea99e6bf402ae6302ddfbd09cd0
           rebuffer*                6436  9ece2d9dc67476055aa388a204a1649e90a7b7314f15efbd9acb1da7fa74112c
           scan_in_buffer_*            7  62cbee70ecac24b82a7209bee99c49c04ce416f36d68301e58edc061f1edf47b
           scan_lockup_*               5  ad297991eaf8a5772b3c29ddf9400a319a61c7e3746061cdd3342353f8a3b17e
           scan_lockup_*_tie           5  c5932cb9d2b498c04385552948e7ae3f64c206d604815ab0862c6ddec88e7ab7
           spare                     162  909c14a118fae40b725f2d873fde375b3ad1beab20839161961d28bb73793826
           u_back.*                 2369  adc5e7279f62c23249dbcdbd4a7caa2b252a0048df831f68b0efae1fb7eca0da
           u_cfg_reset.*               2  fb19c2962fd9fa39bd8c8b40175ed85e038b623dafa3c3219d10ab81ef729c3b
           u_core_reset.*              2  a710bb4e062c7973e878dd67366d799c66ace98633eec0bba9a1ef91d238ade0
           u_fft.*                  3836  754cf481b836818db00cddb32eaead90b7d2bf4b9ced8d7a07f3e8d1d8ef0c62
           u_front.*                2019  0bd3c6a54becb2a32acc4673f179dacf3d6dd31a4bb2be9ec8f3c5be32a7c12c
           u_regs.*                  462  09a41aa9d716143c59c588cc8cb7a262dd821ed9942be05d111ddf88e81275c1
           u_strip.*                 753  18a2bbc05fa22c0f527d1b7192b461e1adc8c2244dc6896e05059f3197dde308
           all                    134390  6df4ec4cf2879fc9eb22254627b17e7173ef682b5883e7c47b5ba6ff0613bfc0

nets       group                   count  sha256
           _*_                     28016  0ee3d0c6385074821271ba878be7b9d09e443afe4e43cb6602ac9bddaa84bb44
           clock_tree               1451  1c9f32836e140f3e444da82c4ca28a14a47317e6576f7c2b80a2e93bb5839fee
           net*                    12450  6096480628795c1fed0710d7d58d1c4bc0260b4b8293fe15c32a0fc2e8d8aaec
           ports                     259  250dffa0381ee571ca5e5245134eeede6f4eff5fffe1c133a901319d33728f9e
           scan_in_*                   7  ae14dfe1f1e5a879426f0f39eedb76fba47b1fd841fd249f2a367b2c2a271cc7
           scan_lockup_*_reset_b       5  391ec50294f8b18d239c4492eb0329324814f24cdb5b569e554638d9160b0e45
           scan_lockup_*_scan_q        5  3b7697a835018ade5af2fa3493e0bdcb05265b682433eb5d4184af9c8aead786
           spare                      18  4888058aeb30c60ad89aed646607479cd7c02bfc529efdf60d36e3cabe8c593e
           supply                      2  d159973fd447b837f42b3a50b3ed7eb21da9a9647a9d932b643bca0588353afa
           u_back.*                 2075  57fb12414fffd783ba9d15898ed25ff9a7b62f85b4daa0f09ee33e3ca8e5fe95
           u_cfg_reset.*               2  4d8c0e14946c9705a370d0319a72a22efb243ca34842279a35fe17336efb0fab
           u_core_reset.*              2  0ae93b10699c292c735f2479531509e809d90f44434303c40cf4283a0355486d
           u_fft.*                  3416  c895f181645e1783614492b6cb5fff3ceb0b8b5e54371bce957538527604d572
           u_front.*                1379  fc37dd17986be74eb0c427379fe60d7d7776c8bc3d796cbcd40d80a8ae20cd17
           u_regs.*                  420  6a5692a0082129dfb5b3b36f1e1d1229502fe7d560bca89a00f0a080cf90663d
           u_strip.*                 753  3d01e6b2c57766901df13f222b4efcd75c5a544ad1c556fa930ebea4033f512a
           all                     50260  699a620085a7502a472148f7832c64f51a781e4a74070ac6ce1ada38a710445f
