43577e026f4efcc29aadcb1750c9aa003eeaaa96541fe4df561744f7c7586819  rtl/common/athi_clock_gate.sv
0aa52f79cf48a95a2a0fe0ea9fc0b9c53cbf756142a689d8f7ffa52e255a3e7a  rtl/common/athi_pkg.sv
8018135c81b1c360b094bc292f9c741bfd151617c914ddd16bf2e5f9e5059ee0  rtl/common/athi_reset_sync.sv
331b81ae19e2b638309fb10993efd09c3805f4a05ca35cbadf09c0fd8faa7a95  rtl/common/athi_sram_2p.sv
5ecade9fa51287f7821863e6d4e468aa7467d26adb1a1e1d037d676a27f7752b  rtl/common/athi_sync.sv
9f581978642ac42e76e48e318264ce02cb9012b3e424c18662f51c20ffc96a9b  rtl/models/fakeregfile_128x64.sv
24699301cc01cbec25c427d4dc506cc87c68dd399d76cd39e0943f9d3db2bb4f  rtl/port/athi_port.sv
b05767eedcf67b74437751897d663cc4f96dc332d3db30becfd2cc1ef24def9b  rtl/port/port_regs.sv
20c8fff1afe0a1fbfc8d68c75555203124b7a3c45f8c01f935cbeb9f43b9abfe  rtl/port/retry_buffer.sv
c2677eeb386d7ca51f0a4594c0f45b1101c2371c113ef282824c9c6c46c5dd86  rtl/port/rx_deskew.sv
6d9493edf21f61e0aae78f5c8cde19e98d99cd8b26b72440e7375a7814f3c939  rtl/port/rx_lane.sv
8048ed13ce7f4bd5c6e1d2e638fbe26de331c58b305c9be07d84b64ac096d1c7  rtl/port/rx_link.sv
37c3d9ed33e3edbd90570e548c23d130eae7609d6b88fd334779893b6f371d00  rtl/port/rx_route.sv
b3b698a37a1e4c5a466349998ed80e06679628423901ee57738ee784b9b4ffc5  rtl/port/transit_buffer.sv
2776c74d251409a1bb72b8c1d597ee6e7276e053b90b391908a88ee2447d7ce1  rtl/port/tx_gearbox.sv
848f696c986dd04b6677fce68b062f0424def9999b3ce9bccb99fc71e2d6a68c  rtl/port/tx_link.sv
7278aa5742bc872dd894d55de60e004ce602aabe4acdae215547eb2961b10e01  rtl/port/tx_staging.sv
7049db46023d2c4378a5b69b7bf92ded0f4647ac34097920eaeaa837314a5c62  rtl/port/xbar_if.sv
125b97921d7552bbe02bdfa77afbd815d5b83ff06eceb48accda3c17060d2b76  rtl/top/athi_ll.sv
ad0c2934d687dfb5dadc678108232980ff0e421a53fa546c56fee1274b14c05f  rtl/top/eject_queue.sv
81eec7a346a83ea2a88084a35e5d7de7c3817cefec6254a9ab8d1a60927d679e  rtl/top/inject_queue.sv
256a370717ecf842adea4a81e0f3346c05026263e87e315494548088d6ecc0b4  rtl/top/reg_port.sv
273a09e647fa8ce1ada1b7ca3db70dd0e1971d31c19be426ccb5df596bbd44a3  rtl/top/request_pool.sv
bb23208c0518302c64eb9895485b2efb747955db1bc3bf8a9d9ed90deb5cfa8b  rtl/top/tx_arbiter.sv
a4af3e3848d88f836276c7d37d15a441616982f5f71cdb5837476f6d0d50b373  rtl/top/xbar_alloc.sv
4594d7e3a60a57f8325efc7562273f41ea69d7ad66550985de042e49d40a4437  rtl/top/xbar_data.sv
